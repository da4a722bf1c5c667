# Checksums of a release's base, one file a line: sha256 and the path under the base's build folder.
# Written by scripts/base_sums.py write; SPEF without its *DATE line, GDS without its record time stamps.
8bfc83d97a7b6e1f665e3a8495b4d43b23dd28e2f27f79be7055014f85b3ef6b  aar_partition/1_synth.v
7c8c9375981061e57278c0d5f7b4088d5bddb0c8d37113f81f2e004684a4bb64  aar_partition/1_synth_ports.v
a59411f7b713a689816b318de1817b154ef78914503004a793609078d60ede6c  aar_partition/scan_chains.txt
f2dea5bb282ec5ea63f35285cb56686f783160648ec785ea52494227cef5af20  aar_partition/6_final.odb
fba449476c3c58851cab7a09b3a7908cc8adbfd6d11c8d162c38b2cc3a52da27  aar_partition/6_final.v
d1212fcbf7bc21258fe462a74ed73c693c9103641124e28ce2a1b1044b4a230a  aar_partition/6_final_pg.v
a8fcfca96a15b2167104809f7da5a43a0faad85a1f007ddfc439f4aa321d82b7  aar_partition/6_final.def
d72c4ee7611ac091e60d5b6c63e7f62920338078b70399879b57f2976497a75c  aar_partition/6_final.spef
7eddb034453baca428aa2add1a64698dcce1a1da094c2a324516dffa0481e872  aar_partition/6_final.gds
5e940a91c74a76bf9a5a988d3f639b51a78d3935848367f12ee6a7d20f7f4de9  aar_partition/aar_partition.lef
35133e2a044edf2bdc612b5187c646d7cf5e2d58306e4e9b3a697e51cb3eaa38  aar_partition/aar_partition_ss.lib
fe569b9606d91e95a21ec0e41fdafea2d848fe8494ea5fc26b53b3e7823892d1  aar_partition/aar_partition_ss.latency
c9826cfe9b58cd86c3d35fbbd652010e0bea4695ad1835c05c4151454221bd01  aar_partition/aar_partition_tt.lib
6298d4417124dd6569c4f1920953db6706101d4152c7651f8e6754bf7eb8c1de  aar_partition/aar_partition_tt.latency
81a908d1c3e1b618de40148c7cf6c221c759f204035daaaab99b04e04302b77f  aar_partition/aar_partition_ff.lib
04d126e8a027b7a3a40a2dd0c89cfb219df3bf56be97dd68be8669f2ccbcc2de  aar_partition/aar_partition_ff.latency
7fb56417d5c588a9427ba38cab848cc574e979b3279c470534f35d31e646fb1a  hussar_aar/1_synth.v
53c3aba9d5e4fb8a9ee2d55d9f13d9123c8bba8b0e1fde96f1a4983819bb3bcd  hussar_aar/1_synth_ports.v
c3b53e350f9db9e7d0e93d5f2d5ad90d665325a79e1a6717f49f24fc0cb25903  hussar_aar/scan_chains.txt
58040c6d4d1d35d7593381c47974b3e3eb6906689cdc90c2b0a93e7464eced73  hussar_aar/6_final.odb
c3b274f133cb2515b8302144d7fa94210e73ee314d2d72a2e611e669bac0786e  hussar_aar/6_final.v
e9dd2cde21ed9ce3da107b111dda54d4985f1e439004ec0833dfde2c42f758d2  hussar_aar/6_final_pg.v
3d877d83d601d3a7e4a4acbddc0e158f870b6cc6c91cb03aac5cd0dfa4a6771a  hussar_aar/6_final.def
d40ce70f5811f4d66dae6917ea1add0eb59911d4c0d5e8eff6ff162a48b5e001  hussar_aar/6_final.spef
0cb1b74b96da980526f16054cf8f4a08773d65d421a7c82b9474002e4e120adc  hussar_aar/6_final.gds
