e93438c423cf5e598746f3bded77790646488f0c3ea1c319a9d1314182c6bb50  adc_rx.sv
c08abfe662b077ac56e3f249eac8245f54e9380497e8290f52f3d18e7db10737  bank_array.sv
26e133db675644f7c1ec289dad61b133dc7345c76d3dff9b8b91cce75a1852c3  baq_coder.sv
30331a651fefb86d874de8d2d9f821059846ecefb5061def6d25cdfa8a111aeb  baq_stats.sv
5fcaf01b13c9683d823bac17e3e56a74a3280619fdf4d26f586afdcb564187f3  butterfly.sv
0df9c726d3a3189200a1ea66d025d6adc7895b6b74cabb6c43e390fff4d43fe6  cfg_regs.sv
b27f56a7c223d5bf59e07cdac64af82693ac2e9ee599afc3f76b58b88aa99943  clock_gate.sv
73206d8d96d75ba711286ed9f92e67ff6a27c85e2234d35f830565a2ebcff6a0  clock_mux.sv
1e10597dca1a55caf5324371964c88620ac96a7fd5e2ed1057ec1db66c7d1b08  cmul.sv
93d38393a83575f32d8216c2262ed029744b6d2f4ad9845062459fab0fd4b9ec  fft_ctrl.sv
f91aeae2f03224fc5d2e3bb2f085d70c98a53462cb50e2c1b7fdcbd35c224651  input_ring.sv
f3c03cc20c26d18d9a26658969146d077ee023e11ac85d9b70f248468dadf44a  jtag_tap.sv
187ef8e3bea711ba8765fecbc423be8a3fd93c08c28626bb79281dcef49bd07a  link_tx.sv
d12fbc287edbcf7431a919ec552c26119ec7d23328f05957132786c00d085f86  mbist_ctrl.sv
a521a10648a0cf219dbf2606a94822090a9274eb93fd4a69147a0b8ccc155b8b  out_buffer.sv
47a7fa12eace3402844c57d7b26fe236f41331b5367820d334d1dfcbb972ed9c  replica_store.sv
d28c41f7ff2bf5fc7501bab2f0515f3a23604124fceb04b85087b39d1ee066be  reset_sync.sv
85314390c42e1fa6cfef6ad61634aa8189927879370aed37b9738a2610287171  skiff_baq.sv
f61623e524905066b49976448bc490326b219b3ce8a342d1e3d12a7584905cf6  skiff_core.sv
5bbb243150d341d1b9615fb68744005f59588993ee14cd36d7faf1896d74518a  spi_slave.sv
6fcd28de4f3bcee47b910388ed2cfb3ac87d634e13688a9b162968e0f4f19361  sram_1p_256x64.sv
816aa538bf09fc38438100f7be52be41e543acbe94e9a6c0824e3a2f95682923  sram_1p_512x64.sv
64f378d1acd8437ae00f9dba773431e7e87763e3a20e678a9306d2b82ef68443  sram_2p_256x32.sv
8be17c78984a6879dec74d609f76d4580a6160e6750cf98d7071cdffbd474b05  sram_2p_512x32.sv
6f3da59ef019e9084999aed4df4f8bd855e1afd0919ad7cc80727ff3d7253946  sram_port.sv
3c528b6d88a64a27a9b444364eec6c08321f109e85e58160d6efa221cccca749  sync_2ff.sv
bb65d3c4af0ee2b7fb216f51645895b9d1320c2e70cd8992fb810f1c84c7eb1b  twiddle_table.sv
