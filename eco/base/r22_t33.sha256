# Checksums of a release's base, one file a line: sha256 and the path under the base's build folder.
# Written by scripts/base_sums.py write; SPEF without its *DATE line, GDS without its record time stamps.
8bfc83d97a7b6e1f665e3a8495b4d43b23dd28e2f27f79be7055014f85b3ef6b  aar_partition/1_synth.v
7c8c9375981061e57278c0d5f7b4088d5bddb0c8d37113f81f2e004684a4bb64  aar_partition/1_synth_ports.v
a59411f7b713a689816b318de1817b154ef78914503004a793609078d60ede6c  aar_partition/scan_chains.txt
a7f474127eb36ed31b561b089dcaa9ff554928b7cf991e1b7f24b9c97c45d23e  aar_partition/6_final.odb
494c42dfe8bfe4a32580f72b4a5d824ef3b284d2ee8ffc2b59d4563c6706ee6d  aar_partition/6_final.v
464cfaa7b9670bf0394d501d2705e36553333698848c09e4bf561cece6e710d8  aar_partition/6_final_pg.v
a3a9bbd47cb3ac2f3de0be9bf9f1f208af8f2d15d24f74fa994c79b6c883783d  aar_partition/6_final.def
2d6fc585dd5a82839d8a2b803bb30bb087e18497be815219d1e00fa8099464f9  aar_partition/6_final.spef
c8c228001990b5103b598927fea1c91560c3b623fc8c0933143d3b059e62ffdb  aar_partition/6_final.gds
b5dabc58d9d2409179b3b80b984497c3a58b5b1f78cf328f1931aef996c28985  aar_partition/aar_partition.lef
b8342145114d86f6768bcc994bac749a0fc6a00c2b472ace81039cced8055b54  aar_partition/aar_partition_ss.lib
7d8ed41bf14fa4c52d1fcdffd3a4f96e98a4c8602bedfd5d86b63422513488ca  aar_partition/aar_partition_ss.latency
0ac8968e421b3c814c5d87e6745695ddbcffaed1825b40c4bd888b0cd1e44fc8  aar_partition/aar_partition_tt.lib
c7ac0e9b2348eab94fc581b31646c3bcbbcc637652087920c6d4e287fcbb266e  aar_partition/aar_partition_tt.latency
b083ac5e425a6ae7717280a358fdf06d91fbbd3416aa5fe49ee649850067acb6  aar_partition/aar_partition_ff.lib
b595f9b77f0372382e6334dbd799a517aac27469c36cb73cc434ffcbedc0f89d  aar_partition/aar_partition_ff.latency
7fb56417d5c588a9427ba38cab848cc574e979b3279c470534f35d31e646fb1a  hussar_aar/1_synth.v
53c3aba9d5e4fb8a9ee2d55d9f13d9123c8bba8b0e1fde96f1a4983819bb3bcd  hussar_aar/1_synth_ports.v
da69fbf79b1f11f0009d70605c6811f02fcc751fc419e18fb8bb67d2c3c9b3ea  hussar_aar/scan_chains.txt
6033d2539a164735224a20bbff2da46d9401ecbc7a5e6d2ed74ec6654cc38e82  hussar_aar/6_final.odb
9f01c99b3ff05d1b4c56edd1df2709f82b185f2faf8d06ce136d9488558be4a2  hussar_aar/6_final.v
8e05d22603ca53142dacb3a5a938b7a35e56d93acb2dbdd4d799374ef25ae6fb  hussar_aar/6_final_pg.v
8adc0930fc8c371e88500740838d0ddc6d13dd33d03f45f88ddf6ea1a4439b20  hussar_aar/6_final.def
36c6e93b70db578f6332f666a6622a37d2bff4c71f9ad7e93b52971e6fdeb9ca  hussar_aar/6_final.spef
4f3d3b45bfcd80cd48a5ad74e3e6892006cf465ae4dc2eb4d46cd6487efac83f  hussar_aar/6_final.gds
