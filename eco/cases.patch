Revision 1 cases, as the patched model/gen_cases.py writes them.

diff --git a/tests/cases/apb/program.hex b/tests/cases/apb/program.hex
index 3bc2f08..1c5072c 100644
--- a/tests/cases/apb/program.hex
+++ b/tests/cases/apb/program.hex
@@ -3,8 +3,9 @@
 0b000000000001f9000000000000000000000000
 20010007000493e0000493e0000493e0000000c8
 020000000000012c000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
+10000004000000f3000000000000000000000044
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f3000000f3ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000000000000ffffffff00000044
@@ -101,7 +102,7 @@
 10000ffcffffffff000000000000000000000044
 11000ffc0000000000000000ffffffff00000044
 1000000000000000000000000000000000020002
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 1000000cffffffff000000000000000000000044
 1100000c0000000000000000ffffffff00000044
 1001000800000000000000000000000000000044
@@ -231,7 +232,7 @@
 10000004000000f2000000000000000000000044
 06000000000003bf00000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0001000000010000ffffffff00000044
@@ -270,7 +271,7 @@
 10000004000000f2000000000000000000000044
 060000000000078a00000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0003000400030004ffffffff00000044
@@ -303,7 +304,7 @@
 1000006412345678000000000000000000000044
 1000001012345678000000000000000000000044
 1000001812345678000000000000000000000044
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0003000400030004ffffffff00000044
@@ -338,7 +339,7 @@
 10000004000000f2000000000000000000000044
 06000000000009a000000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0004000000040000ffffffff00000044
diff --git a/tests/cases/beats/program.hex b/tests/cases/beats/program.hex
index bb7f8bd..a524bbc 100644
--- a/tests/cases/beats/program.hex
+++ b/tests/cases/beats/program.hex
@@ -3,7 +3,8 @@
 0b0000000000025e000000000000000000000000
 20010007000493e0000493e0000493e0000000c8
 020000000000012c000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
+10000004000000f3000000000000000000000044
 1000000800000002000000000000000000000044
 0500000000000000000000000000000000000000
 0300000000000064000000000000000000000000
@@ -13,7 +14,7 @@
 10000004000000f2000000000000000000000044
 06000000000004fa00000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f2000000f2ffffffff00000044
 110000080000003000000030ffffffff00000044
 1100000c0001000000010000ffffffff00000044
@@ -48,7 +49,7 @@
 10000004000000f2000000000000000000000044
 06000000000009f400000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f2000000f2ffffffff00000044
 110000080000003000000030ffffffff00000044
 1100000c0003000000030000ffffffff00000044
@@ -83,7 +84,7 @@
 10000004000000f2000000000000000000000044
 0600000000000c7100000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0004000400040004ffffffff00000044
diff --git a/tests/cases/clockstop/program.hex b/tests/cases/clockstop/program.hex
index a917ccd..78b046a 100644
--- a/tests/cases/clockstop/program.hex
+++ b/tests/cases/clockstop/program.hex
@@ -3,13 +3,14 @@
 0b000000000002c3000000000000000000000000
 20010007000493e0000493e0000493e0000000c8
 020000000000012c000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
+10000004000000f3000000000000000000000044
 0500000000000000000000000000000000000000
 0700000100000000000000000000000000000000
 0300000100000014000000000000000000000000
 3000000103938700000000000000000000000000
 02000000000003e8000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f3000000f3ffffffff00000044
 1000047800000100000000000000000000000044
 110004780000010000000100ffffffff00000044
@@ -19,14 +20,14 @@
 02000000000000c8000000000000000000000000
 110d0010000000000000000000000000003f0044
 1001047c00000001000000000000000000020002
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 110d000400000000000000000000000000020002
 0200000000002328000000000000000000000000
 1100047c0000000000000000ffffffff00000044
 11000004000000f3000000f3ffffffff00000044
 06000000000006f300000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f3000000f3ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0002000000020000ffffffff00000044
@@ -61,11 +62,11 @@
 020000000000012c000000000000000000000000
 110d0004000000000000000000000000003f0044
 110d000400000000000000000000000000020002
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 0200000000000bb8000000000000000000000000
 110004740000000000000000ffffffff00000044
-110000005a5e00015a5e0001ffffffff00020002
-11000004000000f3000000f3ffffffff00000044
+110000005a5e00025a5e0002ffffffff00020002
+11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
@@ -97,9 +98,9 @@
 3101000000000000000000000000000000000000
 2001000700061a8000061a8000061a8000001388
 0200000000000190000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
-110000005a5e00015a5e0001ffffffff00020002
-11000004000000f3000000f3ffffffff00000044
+110000005a5e00025a5e0002ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
+11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
@@ -130,12 +131,13 @@
 110000080000000600000006ffffffff00000044
 1000040c00000300000000000000000000000044
 1100040c0000030000000300ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000300000000000000000000000000000000
 0300000300000000000000000000000000000000
 10000004000000f2000000000000000000000044
 060000000000072600000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f2000000f2ffffffff00000044
 110000080000000600000006ffffffff00000044
 1100000c0000000400000004ffffffff00000044
@@ -164,6 +166,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000100000001ffffffff00000044
 10000004000000f3000000000000000000000044
+10000004000000f3000000000000000000000044
 0500000400000000000000000000000000000000
 03000004000000000000000a0000000000000000
 30000002000f4240000000000000000000000000
@@ -178,6 +181,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000500000000000000000000000000000000
 03000005000000000000001d0000000000000000
 30000002000f4240000000000000000000000000
@@ -192,6 +196,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000600000000000000000000000000000000
 03000006000000000000001e0000000000000000
 30000002000f4240000000000000000000000000
@@ -206,6 +211,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000700000000000000000000000000000000
 03000007000000000000001f0000000000000000
 30000002000f4240000000000000000000000000
@@ -220,6 +226,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000800000000000000000000000000000000
 0300000800000000000000200000000000000000
 30000002000f4240000000000000000000000000
@@ -234,6 +241,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000900000000000000000000000000000000
 0300000900000000000000210000000000000000
 30000002000f4240000000000000000000000000
@@ -248,6 +256,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000a00000000000000000000000000000000
 0300000a00000000000000220000000000000000
 30000002000f4240000000000000000000000000
@@ -262,6 +271,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000b00000000000000000000000000000000
 0300000b00000000000000230000000000000000
 30000002000f4240000000000000000000000000
@@ -276,6 +286,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000c00000000000000000000000000000000
 0300000c00000000000000240000000000000000
 30000002000f4240000000000000000000000000
@@ -290,6 +301,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000d00000000000000000000000000000000
 0300000d00000000000000250000000000000000
 30000002000f4240000000000000000000000000
@@ -304,6 +316,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000e00000000000000000000000000000000
 0300000e00000000000000260000000000000000
 30000002000f4240000000000000000000000000
@@ -318,6 +331,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000f00000000000000000000000000000000
 0300000f00000000000000270000000000000000
 30000002000f4240000000000000000000000000
@@ -332,6 +346,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500001000000000000000000000000000000000
 0300001000000000000000280000000000000000
 30000002000f4240000000000000000000000000
@@ -346,6 +361,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500001100000000000000000000000000000000
 0300001100000000000000290000000000000000
 30000002000f4240000000000000000000000000
@@ -360,6 +376,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500001200000000000000000000000000000000
 03000012000000000000002a0000000000000000
 30000002000f4240000000000000000000000000
@@ -374,6 +391,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500001300000000000000000000000000000000
 03000013000000000000002b0000000000000000
 30000002000f4240000000000000000000000000
@@ -388,6 +406,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500001400000000000000000000000000000000
 03000014000000000000002c0000000000000000
 30000002000f4240000000000000000000000000
@@ -402,6 +421,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500001500000000000000000000000000000000
 03000015000000000000002d0000000000000000
 30000002000f4240000000000000000000000000
@@ -416,6 +436,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500001600000000000000000000000000000000
 03000016000000000000002e0000000000000000
 30000002000f4240000000000000000000000000
@@ -430,6 +451,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500001700000000000000000000000000000000
 03000017000000000000002f0000000000000000
 30000002000f4240000000000000000000000000
@@ -444,6 +466,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500001800000000000000000000000000000000
 0300001800000000000000300000000000000000
 30000002000f4240000000000000000000000000
@@ -458,6 +481,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500001900000000000000000000000000000000
 0300001900000000000000310000000000000000
 30000002000f4240000000000000000000000000
@@ -475,8 +499,9 @@
 3100000000000000000000000000000000000000
 20010007000493e0000493e0000493e0000000c8
 020000000000012c000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
+10000004000000f3000000000000000000000044
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f3000000f3ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000000000000ffffffff00000044
diff --git a/tests/cases/handover/program.hex b/tests/cases/handover/program.hex
index f9dcd56..88e4cfc 100644
--- a/tests/cases/handover/program.hex
+++ b/tests/cases/handover/program.hex
@@ -3,7 +3,8 @@
 0b00000000000194000000000000000000000000
 20010007000493e0000493e0000493e0000000c8
 020000000000012c000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
+10000004000000f3000000000000000000000044
 0500000000000000000000000000000000000000
 0700000100000000000000000000000000000000
 0700000200000000000000000000000000000000
@@ -19,7 +20,7 @@
 0700000500000000000000000000000000000000
 06000000000008f900000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f3000000f3ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0005000400050004ffffffff00000044
diff --git a/tests/cases/random/program.hex b/tests/cases/random/program.hex
index 4574c1c..ed44852 100644
--- a/tests/cases/random/program.hex
+++ b/tests/cases/random/program.hex
@@ -3,13 +3,14 @@
 0b000000000000ca000000000000000000000000
 20010007000493e0000493e0000493e0000000c8
 020000000000012c000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
+10000004000000f3000000000000000000000044
 0500000000000000000000000000000000000000
 0300000000000064000000000000000000000000
 0700000100000000000000000000000000000000
 060000000000080200000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f3000000f3ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0001000000010000ffffffff00000044
@@ -42,7 +43,7 @@
 10000004000000f2000000000000000000000044
 0600000000000a3300000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0002000400020004ffffffff00000044
@@ -96,7 +97,7 @@
 06000000000017a100000fa000061a8000000000
 02000000000007d0000000000000000000000000
 10000004000000f3000000000000000000000044
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f3000000f3ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0006000400060004ffffffff00000044
diff --git a/tests/cases/reset_all/program.hex b/tests/cases/reset_all/program.hex
index 9b6c372..b55e8ae 100644
--- a/tests/cases/reset_all/program.hex
+++ b/tests/cases/reset_all/program.hex
@@ -3,9 +3,9 @@
 0b00000000000457000000000000000000000000
 2001000700030d4000009c4000013880000000c8
 020000000000012c000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
-110000005a5e00015a5e0001ffffffff00020002
-11000004000000f3000000f3ffffffff00000044
+110000005a5e00025a5e0002ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
+11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
@@ -32,17 +32,18 @@
 110000a80000000000000000ffffffff00000044
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000000000000000000000000000000000000
 0700000100000000000000000000000000000000
 030000010000003c000000000000000000000000
 2001000700030d4000030d4000030d40000006f6
-110000005a5e00015a5e0001ffffffff00000044
-11020004000000f3000000f3ffffffff00000044
+110000005a5e00025a5e0002ffffffff00000044
+11020004000000f2000000f2ffffffff00000044
 020000000000012c000000000000000000000000
 060000000000026100000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
-11000004000000f3000000f3ffffffff00000044
+110000005a5e00025a5e0002ffffffff00020002
+11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
@@ -69,13 +70,14 @@
 110000a80000000000000000ffffffff00000044
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000200000000000000000000000000000000
 0300000200000002000000000000000000000000
 10000004000000f2000000000000000000000044
 060000000000026e00000fa000061a8000000000
 02000000000007d0000000000000000000000000
 10000004000000f3000000000000000000000044
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f3000000f3ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000400000004ffffffff00000044
@@ -103,17 +105,18 @@
 110000a80000000000000000ffffffff00000044
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000300000000000000000000000000000000
 0700000400000000000000000000000000000000
 030000040000003c000000000000000000000000
 2001000700030d4000009c400001388000000652
-110000005a5e00015a5e0001ffffffff00000044
-11020004000000f3000000f3ffffffff00000044
+110000005a5e00025a5e0002ffffffff00000044
+11020004000000f2000000f2ffffffff00000044
 020000000000012c000000000000000000000000
 06000000000004cf00000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
-11000004000000f3000000f3ffffffff00000044
+110000005a5e00025a5e0002ffffffff00020002
+11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
@@ -140,13 +143,14 @@
 110000a80000000000000000ffffffff00000044
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000500000000000000000000000000000000
 0300000500000002000000000000000000000000
 10000004000000f2000000000000000000000044
 06000000000004dc00000fa000061a8000000000
 02000000000007d0000000000000000000000000
 10000004000000f3000000000000000000000044
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f3000000f3ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000400000004ffffffff00000044
@@ -174,17 +178,18 @@
 110000a80000000000000000ffffffff00000044
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000600000000000000000000000000000000
 0700000700000000000000000000000000000000
 0700000800000000000000000000000000000000
 0700000900000000000000000000000000000000
 030000070000002e000000100000000000000000
 2001000700030d4000030d4000030d40000005ff
-110000005a5e00015a5e0001ffffffff00000044
+110000005a5e00025a5e0002ffffffff00000044
 06000000000004fc00000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
-11000004000000f3000000f3ffffffff00000044
+110000005a5e00025a5e0002ffffffff00020002
+11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
@@ -211,17 +216,18 @@
 110000a80000000000000000ffffffff00000044
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000a00000000000000000000000000000000
 0700000b00000000000000000000000000000000
 0700000c00000000000000000000000000000000
 0700000d00000000000000000000000000000000
 0300000c00000012000000140000000000000000
 2001000700030d4000030d4000030d4000001211
-110000005a5e00015a5e0001ffffffff00000044
+110000005a5e00025a5e0002ffffffff00000044
 060000000000053d00000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
-11000004000000f3000000f3ffffffff00000044
+110000005a5e00025a5e0002ffffffff00020002
+11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
@@ -248,17 +254,18 @@
 110000a80000000000000000ffffffff00000044
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000e00000000000000000000000000000000
 0700000f00000000000000000000000000000000
 0700001000000000000000000000000000000000
 0700001100000000000000000000000000000000
 03000010000000120000000b0000000000000000
 2001000700030d4000030d4000030d40000009f8
-110000005a5e00015a5e0001ffffffff00000044
+110000005a5e00025a5e0002ffffffff00000044
 060000000000058200000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
-11000004000000f3000000f3ffffffff00000044
+110000005a5e00025a5e0002ffffffff00020002
+11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
@@ -285,17 +292,18 @@
 110000a80000000000000000ffffffff00000044
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500001200000000000000000000000000000000
 0700001300000000000000000000000000000000
 0700001400000000000000000000000000000000
 0700001500000000000000000000000000000000
 030000140000002d0000000d0000000000000000
 2001000700030d4000030d4000030d40000003d1
-110000005a5e00015a5e0001ffffffff00000044
+110000005a5e00025a5e0002ffffffff00000044
 06000000000005cd00000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
-11000004000000f3000000f3ffffffff00000044
+110000005a5e00025a5e0002ffffffff00020002
+11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
@@ -322,17 +330,18 @@
 110000a80000000000000000ffffffff00000044
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500001600000000000000000000000000000000
 0700001700000000000000000000000000000000
 0700001800000000000000000000000000000000
 0700001900000000000000000000000000000000
 0300001800000012000000070000000000000000
 2001000700030d4000030d4000030d4000001917
-110000005a5e00015a5e0001ffffffff00000044
+110000005a5e00025a5e0002ffffffff00000044
 060000000000060900000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
-11000004000000f3000000f3ffffffff00000044
+110000005a5e00025a5e0002ffffffff00020002
+11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
@@ -359,17 +368,18 @@
 110000a80000000000000000ffffffff00000044
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500001a00000000000000000000000000000000
 0700001b00000000000000000000000000000000
 0700001c00000000000000000000000000000000
 0700001d00000000000000000000000000000000
 0300001b00000003000000050000000000000000
 2001000700030d4000030d4000030d4000001a79
-110000005a5e00015a5e0001ffffffff00000044
+110000005a5e00025a5e0002ffffffff00000044
 060000000000063200000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
-11000004000000f3000000f3ffffffff00000044
+110000005a5e00025a5e0002ffffffff00020002
+11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
diff --git a/tests/cases/reset_apb/program.hex b/tests/cases/reset_apb/program.hex
index 85a7dd6..0f69af3 100644
--- a/tests/cases/reset_apb/program.hex
+++ b/tests/cases/reset_apb/program.hex
@@ -3,12 +3,13 @@
 0b000000000003f2000000000000000000000000
 20010007000493e0000493e0000493e0000000c8
 020000000000012c000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
+10000004000000f3000000000000000000000044
 0500000000000000000000000000000000000000
 0700000100000000000000000000000000000000
 0300000000000014000000000000000000000000
 200100040000000000000000000138800000076c
-110000005a5e00015a5e0001ffffffff00000044
+110000005a5e00025a5e0002ffffffff00000044
 11020004000000f3000000f3ffffffff00000044
 02000000000000f0000000000000000000000000
 11000004000000f3000000f3ffffffff00000044
@@ -143,7 +144,7 @@
 06000000000002df00000fa000061a8000000000
 02000000000007d0000000000000000000000000
 10000004000000f3000000000000000000000044
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f3000000f3ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0001000000010000ffffffff00000044
diff --git a/tests/cases/reset_line/program.hex b/tests/cases/reset_line/program.hex
index b66b2b1..0b7504a 100644
--- a/tests/cases/reset_line/program.hex
+++ b/tests/cases/reset_line/program.hex
@@ -3,7 +3,8 @@
 0b00000000000328000000000000000000000000
 20010007000493e0000493e0000493e0000000c8
 020000000000012c000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
+10000004000000f3000000000000000000000044
 1000041412345678000000000000000000000044
 100000080000001e000000000000000000000044
 10000004000000d3000000000000000000000044
@@ -12,15 +13,15 @@
 20000001000f42400000000000000000000008fc
 02000000000000fa000000000000000000000000
 110d000400000000000000000000000000020002
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 100104180000ffff000000000000000000020002
 2200000000000000000000000000000000000000
 10020414cafef00d000000000000000000000044
 020000000000012c000000000000000000000000
 11080414cafef00d00000000ffffffff00000044
 1000041400000000000000000000000000000044
-110000005a5e00015a5e0001ffffffff00020002
-11000004000000f3000000f3ffffffff00000044
+110000005a5e00025a5e0002ffffffff00020002
+11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
@@ -49,12 +50,16 @@
 110000b00000000000000000ffffffff00000044
 110004140000000000000000ffffffff00000044
 110004180000000000000000ffffffff00000044
+0501ffff00000064000000000000000000000000
+110000100000000000000000ffffffff00000044
+1100000c0000000000000000ffffffff00000044
+10000004000000f3000000000000000000000044
 0500000100000000000000000000000000000000
 0300000100000005000000000000000000000000
 10000004000000f2000000000000000000000044
 060000000000002a00000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000400000004ffffffff00000044
@@ -86,10 +91,10 @@
 0500000200000000000000000000000000000000
 030000020000012c000000000000000000000000
 2001000100030d40000000000000000000001004
-11020004000000f3000000f3ffffffff00000044
+11020004000000f2000000f2ffffffff00000044
 020000000000012c000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
-11000004000000f3000000f3ffffffff00000044
+110000005a5e00025a5e0002ffffffff00020002
+11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000000000000ffffffff00000044
 110000100000000000000000ffffffff00000044
@@ -117,6 +122,7 @@
 110000ac0000000000000000ffffffff00000044
 110000b00000000000000000ffffffff00000044
 1000041c00000106000000000000000000000044
+10000004000000f3000000000000000000000044
 0a00000000000060000000000000000000000000
 0500000300000000000000000000000000000000
 0700000400000000000000000000000000000000
@@ -132,6 +138,7 @@
 1100001c0000000000000000ffffffff00000044
 1100000c0000000000000000fffffffb00000044
 1000041c00000107000000000000000000000044
+10000004000000f3000000000000000000000044
 0a00000000000061000000000000000000000000
 0500000500000000000000000000000000000000
 0700000600000000000000000000000000000000
@@ -147,6 +154,7 @@
 1100001c0000000000000000ffffffff00000044
 1100000c0000000000000000fffffffb00000044
 1000041c00000108000000000000000000000044
+10000004000000f3000000000000000000000044
 0a00000000000062000000000000000000000000
 0500000700000000000000000000000000000000
 0700000800000000000000000000000000000000
@@ -162,6 +170,7 @@
 1100001c0000000000000000ffffffff00000044
 1100000c0000000000000000fffffffb00000044
 1000041c00000109000000000000000000000044
+10000004000000f3000000000000000000000044
 0a00000000000063000000000000000000000000
 0500000900000000000000000000000000000000
 0700000a00000000000000000000000000000000
@@ -177,6 +186,7 @@
 1100001c0000000000000000ffffffff00000044
 1100000c0000000000000000fffffffb00000044
 1000041c0000010a000000000000000000000044
+10000004000000f3000000000000000000000044
 0a00000000000064000000000000000000000000
 0500000b00000000000000000000000000000000
 0700000c00000000000000000000000000000000
@@ -192,6 +202,7 @@
 1100001c0000000000000001ffffffff00000044
 1100000c0000000000000000fffffffb00000044
 1000041c0000010b000000000000000000000044
+10000004000000f3000000000000000000000044
 0a00000000000065000000000000000000000000
 0500000d00000000000000000000000000000000
 0700000e00000000000000000000000000000000
@@ -207,6 +218,7 @@
 1100001c0000000000000001ffffffff00000044
 1100000c0000000000000000fffffffb00000044
 1000041c0000010c000000000000000000000044
+10000004000000f3000000000000000000000044
 0a00000000000066000000000000000000000000
 0500000f00000000000000000000000000000000
 0700001000000000000000000000000000000000
@@ -222,6 +234,7 @@
 1100001c0000000000000001ffffffff00000044
 1100000c0000000000000000fffffffb00000044
 1000041c0000010d000000000000000000000044
+10000004000000f3000000000000000000000044
 0a00000000000067000000000000000000000000
 0500001100000000000000000000000000000000
 0700001200000000000000000000000000000000
@@ -237,6 +250,7 @@
 1100001c0000000000000001ffffffff00000044
 1100000c0000000000000000fffffffb00000044
 1000041c0000010e000000000000000000000044
+10000004000000f3000000000000000000000044
 0a00000000000068000000000000000000000000
 0500001300000000000000000000000000000000
 0700001400000000000000000000000000000000
@@ -252,6 +266,7 @@
 1100001c0000000000000001ffffffff00000044
 1100000c0000000000000000fffffffb00000044
 1000041c0000010f000000000000000000000044
+10000004000000f3000000000000000000000044
 0a00000000000069000000000000000000000000
 0500001500000000000000000000000000000000
 0700001600000000000000000000000000000000
@@ -267,6 +282,7 @@
 1100001c0000000000000001ffffffff00000044
 1100000c0000000000000000fffffffb00000044
 1000041c00000110000000000000000000000044
+10000004000000f3000000000000000000000044
 0a0000000000006a000000000000000000000000
 0500001700000000000000000000000000000000
 0700001800000000000000000000000000000000
@@ -282,6 +298,7 @@
 1100001c0000000000000001ffffffff00000044
 1100000c0000000000000000fffffffb00000044
 1000041c00000111000000000000000000000044
+10000004000000f3000000000000000000000044
 0a0000000000006b000000000000000000000000
 0500001900000000000000000000000000000000
 0700001a00000000000000000000000000000000
@@ -297,6 +314,7 @@
 1100001c0000000000000001ffffffff00000044
 1100000c0000000000000000fffffffb00000044
 1000041c00000112000000000000000000000044
+10000004000000f3000000000000000000000044
 0a0000000000006c000000000000000000000000
 0500001b00000000000000000000000000000000
 0700001c00000000000000000000000000000000
@@ -312,6 +330,7 @@
 1100001c0000000000000001ffffffff00000044
 1100000c0000000000000000fffffffb00000044
 1000041c00000113000000000000000000000044
+10000004000000f3000000000000000000000044
 0a0000000000006d000000000000000000000000
 0500001d00000000000000000000000000000000
 0700001e00000000000000000000000000000000
@@ -327,6 +346,7 @@
 1100001c0000000000000001ffffffff00000044
 1100000c0000000000000000fffffffb00000044
 1000041c00000114000000000000000000000044
+10000004000000f3000000000000000000000044
 0a0000000000006e000000000000000000000000
 0500001f00000000000000000000000000000000
 0700002000000000000000000000000000000000
@@ -342,6 +362,7 @@
 1100001c0000000100000001ffffffff00000044
 1100000c0000000000000000fffffffb00000044
 1000041c00000115000000000000000000000044
+10000004000000f3000000000000000000000044
 0a0000000000006f000000000000000000000000
 0500002100000000000000000000000000000000
 0700002200000000000000000000000000000000
@@ -357,6 +378,7 @@
 1100001c0000000100000001ffffffff00000044
 1100000c0000000000000000fffffffb00000044
 1000041c00000116000000000000000000000044
+10000004000000f3000000000000000000000044
 0a00000000000070000000000000000000000000
 0500002300000000000000000000000000000000
 0700002400000000000000000000000000000000
@@ -411,8 +433,8 @@
 2200000000000000000000000000000000000000
 020000000000012c000000000000000000000000
 110004240000000000000000ffffffff00000044
-110000005a5e00015a5e0001ffffffff00020002
-11000004000000f3000000f3ffffffff00000044
+110000005a5e00025a5e0002ffffffff00020002
+11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0000000000000000fffffffb00000044
 110000100000000000000000ffffffff00000044
diff --git a/tests/cases/reset_ro/program.hex b/tests/cases/reset_ro/program.hex
index 07519eb..7d6f8b1 100644
--- a/tests/cases/reset_ro/program.hex
+++ b/tests/cases/reset_ro/program.hex
@@ -3,16 +3,17 @@
 0b0000000000038d000000000000000000000000
 20010007000493e0000493e0000493e0000000c8
 020000000000012c000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
+10000004000000f3000000000000000000000044
 0500000000000000000000000000000000000000
 0700000100000000000000000000000000000000
 0300000100000075000000000000000000000000
 200100020000000000009c400000000000000e74
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 110000140000000100000001ffffffff00000044
 060000000000058a00000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f3000000f3ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0001000000010000ffffffff00000044
@@ -72,96 +73,96 @@
 0700001f00000000000000000000000000000000
 030000020000001d0000002f0000000000000000
 200100020000000000009c400000000000000c2b
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 030000030000001d000000300000000000000000
 200100020000000000009c400000000000000338
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 030000040000001d000000310000000000000000
 200100020000000000009c4000000000000019d7
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 030000050000001d000000320000000000000000
 200100020000000000009c400000000000000ed0
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 030000060000001d000000330000000000000000
 200100020000000000009c400000000000000dc7
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 030000070000001d000000340000000000000000
 200100020000000000009c4000000000000003fe
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 030000080000001d000000350000000000000000
 200100020000000000009c400000000000001196
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 030000090000001d000000360000000000000000
 200100020000000000009c400000000000000955
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 0300000a0000001d000000370000000000000000
 200100020000000000009c40000000000000104c
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 0300000b0000001d000000380000000000000000
 200100020000000000009c400000000000000f62
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 0300000c0000001d000000390000000000000000
 200100020000000000009c400000000000000cba
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 0300000d0000001d0000003a0000000000000000
 200100020000000000009c400000000000000a1f
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 0300000e0000001d0000003b0000000000000000
 200100020000000000009c400000000000000e8e
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 0300000f0000001d0000003c0000000000000000
 200100020000000000009c4000000000000015b1
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 030000100000001d0000003d0000000000000000
 200100020000000000009c400000000000000425
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 030000110000001d0000003e0000000000000000
 200100020000000000009c4000000000000000ca
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 030000120000001d0000003f0000000000000000
 200100020000000000009c4000000000000019df
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 030000130000001d000000400000000000000000
 200100020000000000009c4000000000000009f3
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 030000140000001d000000410000000000000000
 200100020000000000009c40000000000000182e
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 030000150000001d000000420000000000000000
 200100020000000000009c40000000000000058c
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 030000160000001d000000430000000000000000
 200100020000000000009c40000000000000141a
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 030000170000001d000000440000000000000000
 200100020000000000009c4000000000000008b0
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 030000180000001d000000450000000000000000
 200100020000000000009c400000000000000f8c
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 030000190000001d000000460000000000000000
 200100020000000000009c40000000000000168a
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 0300001a0000001d000000470000000000000000
 200100020000000000009c4000000000000013d2
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 0300001b0000001d000000480000000000000000
 200100020000000000009c400000000000000a2b
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 0300001c0000001d000000490000000000000000
 200100020000000000009c400000000000001a4c
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 0300001d0000001d0000004a0000000000000000
 200100020000000000009c400000000000001039
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 0300001e0000001d0000004b0000000000000000
 200100020000000000009c40000000000000059f
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 0300001f00000005000000000000000000000000
 10000004000000f2000000000000000000000044
 06000000000006e300000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c001f0000001f0000ffffffff00000044
diff --git a/tests/cases/saturate/program.hex b/tests/cases/saturate/program.hex
index 8a708f5..fe22a2d 100644
--- a/tests/cases/saturate/program.hex
+++ b/tests/cases/saturate/program.hex
@@ -3,7 +3,8 @@
 0b000000000004bc000000000000000000000000
 20010007000493e0000493e0000493e0000000c8
 020000000000012c000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
+10000004000000f3000000000000000000000044
 0500000000000000000000000000000000000000
 0700000100000000000000000000000000000000
 0700000200000000000000000000000000000000
@@ -13,7 +14,7 @@
 0700000600000000000000000000000000000000
 060000000000011f00000fa0000c350000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f3000000f3ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0006000400060004ffffffff00000044
@@ -45,7 +46,7 @@
 1000006800000000000000000000000000000044
 1000008800000000000000000000000000000044
 100000a800000000000000000000000000000044
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f3000000f3ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0006000400060004ffffffff00000044
diff --git a/tests/cases/sync/program.hex b/tests/cases/sync/program.hex
index 22801aa..108de72 100644
--- a/tests/cases/sync/program.hex
+++ b/tests/cases/sync/program.hex
@@ -3,9 +3,64 @@
 0b0000000000012f000000000000000000000000
 20010007000493e0000493e0000493e0000000c8
 020000000000012c000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
-10000004000000f2000000000000000000000044
+110000005a5e00025a5e0002ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
+11000004000000f2000000f2ffffffff00000044
+110000080000001800000018ffffffff00000044
+1100000c0000000000000000ffffffff00000044
+110000100000000000000000ffffffff00000044
+110000140000000000000000ffffffff00000044
+110000180000000000000000ffffffff00000044
+1100001c0000000000000000ffffffff00000044
+110000400000000000000000ffffffff00000044
+110000440000000000000000ffffffff00000044
+110000480000000000000000ffffffff00000044
+1100004c0000000000000000ffffffff00000044
+110000500000000000000000ffffffff00000044
+110000600000000000000000ffffffff00000044
+110000640000000000000000ffffffff00000044
+110000680000000000000000ffffffff00000044
+1100006c0000000000000000ffffffff00000044
+110000700000000000000000ffffffff00000044
+110000800000000000000000ffffffff00000044
+110000840000000000000000ffffffff00000044
+110000880000000000000000ffffffff00000044
+1100008c0000000000000000ffffffff00000044
+110000900000000000000000ffffffff00000044
+110000a00000000000000000ffffffff00000044
+110000a40000000000000000ffffffff00000044
+110000a80000000000000000ffffffff00000044
+110000ac0000000000000000ffffffff00000044
+110000b00000000000000000ffffffff00000044
 0501ffff0000012c000000000000000000000000
+110000005a5e00025a5e0002ffffffff00020002
+11000004000000f2000000f2ffffffff00000044
+110000080000001800000018ffffffff00000044
+1100000c0000000000000000ffffffff00000044
+110000100000000000000000ffffffff00000044
+110000140000000000000000ffffffff00000044
+110000180000000000000000ffffffff00000044
+1100001c0000000000000000ffffffff00000044
+110000400000000000000000ffffffff00000044
+110000440000000000000000ffffffff00000044
+110000480000000000000000ffffffff00000044
+1100004c0000000000000000ffffffff00000044
+110000500000000000000000ffffffff00000044
+110000600000000000000000ffffffff00000044
+110000640000000000000000ffffffff00000044
+110000680000000000000000ffffffff00000044
+1100006c0000000000000000ffffffff00000044
+110000700000000000000000ffffffff00000044
+110000800000000000000000ffffffff00000044
+110000840000000000000000ffffffff00000044
+110000880000000000000000ffffffff00000044
+1100008c0000000000000000ffffffff00000044
+110000900000000000000000ffffffff00000044
+110000a00000000000000000ffffffff00000044
+110000a40000000000000000ffffffff00000044
+110000a80000000000000000ffffffff00000044
+110000ac0000000000000000ffffffff00000044
+110000b00000000000000000ffffffff00000044
 10000004000000f3000000000000000000000044
 0500000000000000000000000000000000000000
 0700000100000000000000000000000000000000
@@ -19,7 +74,36 @@
 10000004000000f2000000000000000000000044
 060000000000030b00000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
+11000004000000f2000000f2ffffffff00000044
+110000080000001800000018ffffffff00000044
+1100000c0007000000070000ffffffff00000044
+110000100000000800000008ffffffff00000044
+110000140000000600000006ffffffff00000044
+110000180000000200000002ffffffff00000044
+1100001c0000000600000006ffffffff00000044
+110000400000000000000000ffffffff00000044
+110000440000000000000000ffffffff00000044
+110000480000000000000000ffffffff00000044
+1100004c0000000000000000ffffffff00000044
+110000500000000000000000ffffffff00000044
+110000600000000000000000ffffffff00000044
+110000640000000000000000ffffffff00000044
+110000680000000000000000ffffffff00000044
+1100006c0000000000000000ffffffff00000044
+110000700000000000000000ffffffff00000044
+110000800000000000000000ffffffff00000044
+110000840000000000000000ffffffff00000044
+110000880000000000000000ffffffff00000044
+1100008c0000000000000000ffffffff00000044
+110000900000000000000000ffffffff00000044
+110000a00000000000000000ffffffff00000044
+110000a40000000000000000ffffffff00000044
+110000a80000000000000000ffffffff00000044
+110000ac0000000000000000ffffffff00000044
+110000b00000000000000000ffffffff00000044
+0501ffff0000012c000000000000000000000000
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0007000000070000ffffffff00000044
@@ -54,7 +138,7 @@
 10000004000000f2000000000000000000000044
 060000000000033300000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f2000000f2ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0009000000090000ffffffff00000044
diff --git a/tests/cases/workload/program.hex b/tests/cases/workload/program.hex
index 17a365a..fda63d1 100644
--- a/tests/cases/workload/program.hex
+++ b/tests/cases/workload/program.hex
@@ -3,7 +3,8 @@
 0b00000000000065000000000000000000000000
 20010007000493e0000493e0000493e0000000c8
 020000000000012c000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
+10000004000000f3000000000000000000000044
 0500000000000000000000000000000000000000
 03000000000000c8000000000000000000000000
 0700000100000000000000000000000000000000
@@ -11,7 +12,7 @@
 0700000200000000000000000000000000000000
 0600000000000c0300000fa000061a8000000000
 02000000000007d0000000000000000000000000
-110000005a5e00015a5e0001ffffffff00020002
+110000005a5e00025a5e0002ffffffff00020002
 11000004000000f3000000f3ffffffff00000044
 110000080000001800000018ffffffff00000044
 1100000c0002000400020004ffffffff00000044
