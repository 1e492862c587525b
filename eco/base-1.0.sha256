# ============================================================================
# base-1.0.sha256
# Reference digests of the release 1.0 database
# ============================================================================
#
# Written from the build of record of release 1.0 (run 020, a clean checkout
# of commit e1edf37 built with make signoff at 8 threads), with
# scripts/gds_layer_digest.py for the GDS layers outside Metal1 to Metal5
# and their vias. Tools: OpenROAD 26Q2, OpenROAD-flow-scripts as installed
# in $FLOW_HOME with OpenROAD 26Q2, Yosys 0.69+post (v0.69), KLayout 0.30.8.
# A clean checkout of commit d525f56 built on another machine of this kind
# gave the same DEF and netlist digests.
sha256  6_final.def  d5418d16c4e5e82e8d9c59a409b5d9bf3d39621ae73b8e821dd7fb9b5b5ca619
sha256  6_final.v  f8e6b8ee4e7f6af061cbabc4271153852893c7ee218ab80cee64f903c9d4c541
sha256  gds:1/0  5ad17b73bf7ce21b86d799785ca2ca6a94b8e056a308fc485ec1bd6be151ff7b
sha256  gds:1/22  1795204e3addf92e991c83eda146618070f0404c39facf71dd2480f695ecfab6
sha256  gds:5/0  0f583cb8920b4d0a4ddce714edf6a669bf98a94e77515e646a8008e13b2fa42e
sha256  gds:5/22  6f55255db96a3d0655d1c7e1abace9cc084cb12660964e42a3343df980abfe16
sha256  gds:6/0  7fb0029e957632358a56fff6e55e45a1ac02830120ad773fe0b69579b7968475
sha256  gds:9/0  0232c4b195a5c4b469150823edf3fa4ba56de8c7bef27877470cf4b5ed8515ef
sha256  gds:14/0  8fc688988a01c99a10684504ee63228775234c8495a0a61a0c0e21ccb82ba2b4
sha256  gds:16/0  8b937cce430dbed5c59140a6b1f9428f45f1957e7804515691ddc95a2094f1a1
sha256  gds:25/0  3c5fb1f2f75d12be16fa3e675a13a1c7f8e231b4337f1378b240b2c4edd1a119
sha256  gds:28/0  c0ffa65c5423692a1cfc417b45f450dfd2f8cee37f8a45a8f9d1d1d80a50eb3b
sha256  gds:31/0  1721cb4c9c998eb257e09a3b774952fea2b5b56e009d52706727e25ca249c712
sha256  gds:39/0  6b0b66fb6738ba64d00ae32c3110fb60ec4bc1d29aaea6c86f76279dd4d004d2
sha256  gds:39/4  4fdf9cbd7579612d41264f2c7d777defd34765b0baad10156937a526ae1bef91
sha256  gds:40/0  03f5e1a13ea9469021f4dcf1f1b700603866c6d61a7f35fb159afffac7cd477d
sha256  gds:41/0  40e68d072b3011d7150863646ca5c578682b89b9799f4fad767c486c281ccdb1
sha256  gds:44/0  246a55402e9e95859e1b812d26bbd18402e1fdebeb8b894dac9c93fde08c0bbd
sha256  gds:52/0  a5b0ff3fcc549b69cf48320853ec09d261783cb4916fa1bdffa36e04984f017f
sha256  gds:63/0  b3d28fb9280fffe4372c00483e97efd1dc5074d1e35d600f8c95525248595d92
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
sha256  gds:base_layers  75361afacb816ff629884562da655c6f9440881168ecd7a84616b6383418bb0d
