# Checksums of a release's base, one file a line: sha256 and the path under the base's build folder.
# Written by scripts/base_sums.py write; SPEF without its *DATE line, GDS without its record time stamps.
bdf16d70317e1645cb9f3623ee25ce9e8161f73bbeea75af3c2f51832a289f7a  aar_partition/1_synth.v
6890fc198b7c475665339bdccc2598947158307678377b8c63fff9d1e02cc1ce  aar_partition/1_synth_ports.v
37b3d54f6529298b103cb42c2b049dc062944d6c3abceeda4472dca22a1969da  aar_partition/scan_chains.txt
7f68ce5c0dddaac626db11f5c7f1bd62ea8ff94cb998e2ea6d4d9f796a0617d4  aar_partition/6_final.odb
53071f6d03b94e305cc6bc5110e469e1a25fe5d2da45457228fef715f3678510  aar_partition/6_final.v
77e50c4b4ac0396763368450d469aec8a23ac9fe8d1b23fbad17669c1184ca29  aar_partition/6_final_pg.v
7a29f32610183e7b0733fd152d53bebfe6dd8314bbf689d8f111bc2959dca11e  aar_partition/6_final.def
c736c2dc7fa934266953d5c4d30d54859a0b2659b1e40f4a5b026e5e61101a8c  aar_partition/6_final.spef
53a7567d6c16befbcefa0a462643cbd05cad0a1fce384ea598c4cc7d1cd02056  aar_partition/6_final.gds
1e79286e1bce889f19471da92d69d1c3703c8d43592a6b9f7cccecaae2157fd6  aar_partition/aar_partition.lef
e2290984cbf827bb91d93f3b7596bbd4e90ed49cebb264331deabc2d7bd6d5c8  aar_partition/aar_partition_ss.lib
02dbee6f7fc2a9116549d590faaa5f883d228cb15605160342fed9cdf21d7acd  aar_partition/aar_partition_tt.lib
0ab2320817e4e581f57eb3f9e226d8a03fc84e22dca47a5f621aaa88aaac9ab6  aar_partition/aar_partition_ff.lib
9723c2a4acd8ceb510baa32f1d874d78ab5f3cc4ec73b1d9dcb1cca4f5851903  aar_partition/aar_partition_ss.latency
0777ff894f2f272d8c6b16260c52a454cec71782a7da5773c51d7f2e0aaaed56  aar_partition/aar_partition_tt.latency
38b33f49323cb950d9617db9465ea55adef4ab89892e58cddfe04191ebafabca  aar_partition/aar_partition_ff.latency
bc04372e5e687151f9f4b1960076891a55d821f3de1bed8f3152f86957288046  hussar_aar/scan_chains.txt
ddd50b3c1107fa3a4da4bb604f145f04912205972f0743b9f9b180fafb8c648e  hussar_aar/6_final.odb
60577c93f7313f4fe1d04f1f32964c120a5b258e56bb8691364fbc014020a52f  hussar_aar/6_final.v
cb99b892d41bf66e7b59030e6162614a9f039e4e10959a1016f8ff93138d0739  hussar_aar/6_final_pg.v
26dd660769b67231e641312ded8ebc95c35bead6af2d335d480c86e8ffc10d24  hussar_aar/6_final.def
2fbddd60f7fb32d3c0a16d562e54368a27e01509a465c4c852fae1c3881cccd9  hussar_aar/6_final.spef
ad97670b2bcdc9e4e258fb8c40d56d595ee0980ac1fabae3b4dd696e22edfd10  hussar_aar/6_final.gds
