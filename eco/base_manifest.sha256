0a16b2c11206bb80ef5bfd7e46defd812de29ad45ffafbf8c0012c4d55394c12  Makefile
cdd53b4d75c8fac10588d8f13fe17377345ca3ff6d788851764ab6042700b3fa  design.json
3e356b805638b60913beaa8790c98f473d6bb4c5688255d3fc07d87a03a60a04  constraints/func.sdc
48f6e15d3bdbe7efa5426d51658a46261fab605dd04278c1eb7477682bc186b9  constraints/shift.sdc
437380050925885dea9351e4e3bb9cf623270c1ec724916360b9f631fb12792c  constraints/skew_schedule.tsv
a7ade235f2aaed94cdc072b550767bb301d939ce4da084a265d7b109167d796b  flow/abstract.tcl
c66df839d2c5c2246c3216c0e8b76be2057d4ca03afe437d3789c4bcfa7c4548  flow/chain_table.tcl
b01fda804e4ee727386fab8ecb2116fa2cbcdaa913c529f49717c1790e3526f4  flow/clock_arrival.tcl
3dddf252da20c2bc383b7498630dc48f7daca339912d6529c532d1d19216be21  flow/clock_domains.tcl
718ae00fa5f0f34b9b1f89e4676754718fda18baf1a34049e9df0fff59d0291a  flow/cts.mk
a82f6ff36fb561e527bc23ad1322201f56fc44e36d6e6b2b21a0c7a859af57a2  flow/cts.tcl
c87766f95bf117ee93e687c86df25e1f9f50646212a0d434b0a13796fd117a3a  flow/cts_timing.tcl
861ecc92e238552b4c1ab98375957fd01e43aa3737ad325e6c16388e66ce5e22  flow/eco.mk
03e6c001b68d5cec7a19d1831d754767586e1c86d89db964930f1e2441276933  flow/eco.tcl
4cdc6b8cd8447b1fc873423257fcc076f784f94d67028ce0f56f140c79816f5f  flow/final.tcl
4f96446e7d7a9f9ac974d80991b5d141650d0b25a8a014c72fbb2b376a9fde4f  flow/floorplan.tcl
b129ce4405c1304a23f01f0fb5384e77e50cf50a02e4e9c944ea3437eeec5133  flow/gds.py
26c4cd3e8ae5c94426faa0c68e97d32be78981d88e5b6ef6e2e9296736e4a4f5  flow/group_slack.tcl
f2962813279ba9c4294eba3e253476ebe49a769167ff0cf0b3aae23c7ea27c8a  flow/grt.tcl
a0ff4b4dc83583c010553b9f7553b60017f44c0bcbe3e70423029eea25a56663  flow/handoff_sdc.tcl
16b4b155bc95cf6e24ade24054aa7dc93c4355453f6e769acff43d11cde48cc5  flow/macro_diodes.tcl
4f80e97c495a9e157c59aa6c4bf4ec47a199e250e618b99fbc4eb9a55ca09ead  flow/pdn.tcl
aada08fa0e8f8a4be1f7983649bd598537ca72f56983fa4c8211c1cd5fcc000c  flow/picture.tcl
5b7d10b8fe0ca4b863881b9ac5efb1c4dd037e98b3bf9c532df3583da2060a4c  flow/place.tcl
281f793821362cb777f98c36768a582507da5e90b82049ab4e94c51414532049  flow/rc.tcl
629c215cbdcda812e4e1c6a3c94712f04a2306c010a13a8f5bfeacbd782cee83  flow/report_timing.tcl
9c5e2f201abe07941e00e04bedfa752cf222b20920a6011d3a8666188957fe73  flow/route.mk
19f3a6ae15436ec8854a04d93ce66ab9be74421468ca8384ab6c1bfb59bc8093  flow/route.tcl
9bafae65969ff807ccbdacef935f992f87831a8cc2631067a922f623e51bd9fa  flow/scan.tcl
cc792dac0e40bc654d11f2407a65435225f0c2bb2097ec3a1f6b422d337a01e7  flow/scan_trace.tcl
c0c2cb5b50d11284016e178e04a2f3853e14d999d6f087c4572a2113b07cf3c2  flow/settings.mk
af4b48dbe91a3c752d1efbdc0d01a3005a015749d0bb0e5c3625d3d35b9607f6  flow/signoff.mk
d1589c71ff17afa22b7a331539d3f1ea9640a372325cbda387e6f346a126e9ed  flow/skew_schedule.tcl
096d9132fddfb1af9bc64d7b90669090520485c2aff8501f5798d697e66c690a  flow/spare_leaves.tcl
f4c00a2114c18c4eee834757f154e8d80584052f81cfdec6954be591edd56a8e  flow/spare_sites.tcl
e20f02b62f383a96191dcf51b994893de26430c73ae40762ade323bb5ec55e48  flow/spares.tcl
a18e26b7328c505b85039c18682c004340de8d155934cdd3298a326a1862fc75  flow/stitch.mk
a5f616f07acb3990d257490e7b808c3785f666489912085fa41bea66e8ac4fc8  flow/stitch.tcl
786b09e1c7acdfabdc67bb64ff18de8398a43ad8f423221a63ef9eef1cfc5750  flow/synth.tcl
ce19b25cc56c79d43e8cbeff3a1fedb248fe6b1e7afc26a2eeb5378f7f85802e  flow/unit_picture.py
4baa845af682f995b7ef842b89a845cc9bde24e139a0d2e81cb9f255886d2ebf  flow/unit_picture.tcl
c5ab0335dd68e4da39079b59fdfce745adf9e5db6cf810f4640a14a1782cb21c  flow/views.mk
fc99371fc76b8c699457a4a5f846663283f60eacbefe2d535948a449c9bb3e02  flow/views.tcl
e9a25a463e075f3a3fc999552bb08cdfa387c2077fcd6ec8c1df08da552bb05f  rtl/zse_sync.sv
1b33a3f2ceabf4e1c58af73421eb719593177f90daf370ea85b4f544694b20db  rtl/zse_reset_sync.sv
15f2baee6db0145cf48942fc24be46519f31bb943d3eac1d58207abc7751041c  rtl/zse_clock_gate.sv
dfb0f396abc009ac5e9599efb32628bc4bce338e5ad1d8596c5e85997f56bcac  rtl/zse_clock_mux.sv
232de8058334444ff2b4beb18501baf69ee1323a29fce048c742f0b4a5e5a524  rtl/zse_sram_2p.sv
b309e04f86cbbbf0ab0125925c79d851d9c63db17ec635a74840aacde283b211  rtl/zse_event_counter.sv
3872d2011cd094c5229e51f8af6e148e6f42ea6410f6c0e5f9813f2fed8bac21  rtl/zse_seg_scanner.sv
8c8b15f96d66d2c8f2b59091a2f3ffea8d8c9157b890ca9460952f7949475ed9  rtl/zse_capture.sv
7fa0b6d68fc3923d87c84d54821eda57fa60c1bfa52f3026ac6a6671d06f6dfe  rtl/zse_merger.sv
5423bfb7ab1041183b0b9bfbe1db6eb2f1905e97943901d23a6e2888ad3ab69b  rtl/zse_frame_writer.sv
32d1f1c722b15c7d04287bc5c9666be65e678b2563f56f04f82bece6735006e0  rtl/zse_bank.sv
68fb2fa58ad575f3f23bcd780b73f2362ace91a37f6fd176d87965c6dde301e1  rtl/zse_row_seq.sv
367be69bf4f3d9d35a500d32379754ad34973a65e9d7739a988fed82bb8c4b7f  rtl/zse_frame_ctrl.sv
d358a8f491036c51545baf0a33859e64bfb7e853594376ee3b2da0bdf0b07fbc  rtl/zse_bank_mux.sv
d6df0ff2c86ecf5f037f42088840ac099b28dd67557d988c255545f2378b750a  rtl/zse_serializer.sv
eb83f250334a5e03584c1e7c056a5767a7c422305750cc072cc96746c8b931fa  rtl/zse_apb_front.sv
7dd32f1d653b15f920f7fa6336efeb06b57943214fd4f13bea657428e51ef06e  rtl/zse_apb_regs.sv
51dd35751ebd8e634c1a5796d243ddb53b1ab83fd609ac2c6526c55b204b5988  rtl/gridiron_zse.sv
