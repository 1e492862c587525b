# ============================================================================
# release-1.1.sha256
# Reference digests of the release 1.1 database
# ============================================================================
#
# Written from the build of record of release 1.1 (run 021: a clean checkout
# of commit f441477 that rebuilt the 1.0 base, brought to commit 495d27f,
# and built with make signoff at 8 threads), with scripts/gds_layer_digest.py
# --all over every GDS layer of 6_final_1_1.gds. Tools as for
# eco/base-1.0.sha256.
sha256  6_final.def  51bfcf51d3d9ae2b3b32a6c203ed6c60a01b3f8e0243d665d6973de1ab40463e
sha256  6_final.v  9745c19076aa1c0f0a2200199784e13285a3bc409dc836afd92adea6ff96b571
sha256  gds:1/0  5ad17b73bf7ce21b86d799785ca2ca6a94b8e056a308fc485ec1bd6be151ff7b
sha256  gds:1/22  1795204e3addf92e991c83eda146618070f0404c39facf71dd2480f695ecfab6
sha256  gds:5/0  0f583cb8920b4d0a4ddce714edf6a669bf98a94e77515e646a8008e13b2fa42e
sha256  gds:5/22  6f55255db96a3d0655d1c7e1abace9cc084cb12660964e42a3343df980abfe16
sha256  gds:6/0  7fb0029e957632358a56fff6e55e45a1ac02830120ad773fe0b69579b7968475
sha256  gds:8/0  f3d299f66a2d6c6b82e0395bb7bef78da4e3a0a70fcb999c46697c22b01a2028
sha256  gds:8/2  10772bfeef1041c53d0f32e7307bd794b2937e342b95c85d8972cc5331bfefa3
sha256  gds:8/22  eb998fdd017489e29549c19a47fc11211d3e9bfc313db150e4de640630913b42
sha256  gds:8/25  4b57284034ead5a8e370a75ecc25ac35f7c03f8d440d66b94e9829e58d62066e
sha256  gds:8/29  3e0c638a87dd7cedf173b4f9a223e369096bc68c4d9a98cf9de19366409949d2
sha256  gds:9/0  0232c4b195a5c4b469150823edf3fa4ba56de8c7bef27877470cf4b5ed8515ef
sha256  gds:10/0  f11f73f68baf170fcb9dc79c4c77eb1123d3becd1cf50317a9c21a7c7ebfbe50
sha256  gds:10/2  8c3430d2332893237dbfe119a25d8b628b38ea7b356ef6f3ce22f5b0bdb9c9f4
sha256  gds:10/22  0aee246893a4f367a77060e6290c0f40c6029e8fbc34a204798358c7207593b4
sha256  gds:10/25  529553859ebdbde65f0968b25ee184596aab770a9a1b6dcd5665b7206a91797c
sha256  gds:10/29  561d7c5e5bb19d32a6e84fb35a1960893107d296114f796193fb3561530a87bc
sha256  gds:14/0  8fc688988a01c99a10684504ee63228775234c8495a0a61a0c0e21ccb82ba2b4
sha256  gds:16/0  8b937cce430dbed5c59140a6b1f9428f45f1957e7804515691ddc95a2094f1a1
sha256  gds:19/0  568b944aba1020a8172b84706ae6d71d821672ba6760591b1a8d2d572e16ff01
sha256  gds:25/0  3c5fb1f2f75d12be16fa3e675a13a1c7f8e231b4337f1378b240b2c4edd1a119
sha256  gds:28/0  c0ffa65c5423692a1cfc417b45f450dfd2f8cee37f8a45a8f9d1d1d80a50eb3b
sha256  gds:29/0  ce2776051047df6b1395162b68ba9653ee89cc535d537b145ddd411783cbb604
sha256  gds:30/0  fb98100fcda905410ca63ec0d1b75e5bc840147baf85485d1470709483a7c89b
sha256  gds:30/2  c901d83a895b1f22ae1f6844bfc6f1b08547a905bc687f9ba6319e76462c7dcc
sha256  gds:30/22  fcc41daa7dfcd204203591edf0bab35607e46029924c8012ab5c30627f6eb938
sha256  gds:30/25  38704ccb73a3164e95c2cd3f28ec6abfb91931cac336d8329dafd5269ba68579
sha256  gds:30/29  8ca3292e4b851cb97c020b4fd88abf76475dd6495cbb0d70f9139cc0e2154dd6
sha256  gds:31/0  1721cb4c9c998eb257e09a3b774952fea2b5b56e009d52706727e25ca249c712
sha256  gds:39/0  6b0b66fb6738ba64d00ae32c3110fb60ec4bc1d29aaea6c86f76279dd4d004d2
sha256  gds:39/4  4fdf9cbd7579612d41264f2c7d777defd34765b0baad10156937a526ae1bef91
sha256  gds:40/0  03f5e1a13ea9469021f4dcf1f1b700603866c6d61a7f35fb159afffac7cd477d
sha256  gds:41/0  40e68d072b3011d7150863646ca5c578682b89b9799f4fad767c486c281ccdb1
sha256  gds:44/0  246a55402e9e95859e1b812d26bbd18402e1fdebeb8b894dac9c93fde08c0bbd
sha256  gds:49/0  b6f96ff109c2c619c3b85d18204a958a943a5bd108103f4221db3d183f5acb68
sha256  gds:50/0  f8981d68518c803b0737516307bc1b067dc46ebbca31ee9ef78f1ef3408861c9
sha256  gds:50/2  8e4d52c5becfa2fc9e6b4b70a3b2c201534041f3801094f76b9da0a6853b5207
sha256  gds:50/22  a7e418f54ec17fe5ea2b6e533b6c4080c8b47e37afec5537c061bcf754595745
sha256  gds:50/25  e0b8800b503982e1d47499d3b620c583d4c5a0ba897c3bd1d19f547c1f319235
sha256  gds:52/0  a5b0ff3fcc549b69cf48320853ec09d261783cb4916fa1bdffa36e04984f017f
sha256  gds:63/0  b3d28fb9280fffe4372c00483e97efd1dc5074d1e35d600f8c95525248595d92
sha256  gds:66/0  ae0a068c52d8b903bdf398d15be8842bf9326fe77e7a9de5276af61b7afeb382
sha256  gds:67/0  056c596e2e6f105e10e64b80f68df1722bb7ecc34a304ce1326fa69d08131a71
sha256  gds:67/2  e0237148e1d9f38ebb48c9ee761db8695bc4a43826c854ec5f6aa43642125e1c
sha256  gds:67/22  3b4d8b76beb8b15ea8ae7fa41dbd4eae53cef0f19f0a1c2f984b18ec677bcee3
sha256  gds:67/25  2bd82e2cd3cf56a86955ad0910aeb87b5c7ea94de0852089b3d463253fefabf2
sha256  gds:99/31  2d978536ac1a0eed9837e03e87a008840a9d22257696c6d4348fb5a1c312f43c
sha256  gds:111/0  e0736f2eefbd4cb54a0aec735ca94e6e1fd5e6620706435f79e16033e01ea3a3
sha256  gds:125/0  c6ac85efbd62afb3e6ca868602e6c3829487b03fc0ccca4de5d423366692cf3b
sha256  gds:126/0  0a0ea74dd3ad718bf954e5202839595b0a48b8e80fd73b48cc1846004496d096
sha256  gds:126/2  e0d8df0cdb55a0995210e6dda597d18dd1e6fc9227ec22bc4577b4911b46209b
sha256  gds:126/22  d73acd610626bc40fbf3abaca08bf54fcfb5d152bc6ff1163fcc44d99ab02fff
sha256  gds:126/25  98c333dbd5b278e8b6466cd16148c87636c9f0e91d062c61723442f672dab853
sha256  gds:128/0  3f985ad5f9ed229ff833f051e3553046f37534b4d94c33a13b76b5a5e2056e62
sha256  gds:133/0  0ed9004d78db89fbbc3033f798494de87f13a4c26422608a985f7f877c3ca7a9
sha256  gds:134/0  db28d7cca44a6047b84d4d3b2fc4ec606e7bdea7215c8f05e2f8d385d923e560
sha256  gds:134/2  57f5c2ab3ca79ac322c1b9ca3e8953f4ba9e47fec2fba00fb7d11b66629976a4
sha256  gds:134/22  57ce2c75aed18d745833810876540e1a4212cf729807bc42141b18d73ffe69e3
sha256  gds:134/25  c260d4d81e3760f55469fdc5e0b53d10ba691f153f6c38f7697bb0cc20ee08cd
sha256  gds:189/4  bf3218958eb83c1b17a1a4ca56098ca3a5d74534c8696ca92f5e0f75daa561f4
sha256  gds:all_layers  ab3359bd9f9726927457ca9b844b53c080248cac701bbe93288d423a7bb01e21
