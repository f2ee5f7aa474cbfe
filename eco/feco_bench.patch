--- a/tb/hsb_tb.sv
+++ b/tb/hsb_tb.sv
@@ -948,10 +948,12 @@
     reg_read_checked(DEBUG_RDATA_HI, word[63:32]);
   endtask
 
-  // A debug read waits behind the other requesters of its bank. The pointer moves past every grant,
-  // write-backs included, and a read that stays eligible is granted after at most 5 grants to other
-  // requesters, so the read stands at most 5 cycles longer than on an idle bank. Its acknowledge may
-  // move by one more core cycle as the request crosses and by one register cycle as done crosses back.
+  // A debug read waits behind the other requesters of its bank. A grant moves the pointer of its own
+  // class only, so each other read is granted at most once ahead of it (4 grants). Write-backs go
+  // ahead only while the table is full, once for a table that is full when the read arrives and once
+  // after each of the two combine reads that may fill it again (3 grants), so the read stands at most
+  // 7 cycles longer than on an idle bank. Its acknowledge may move by one more core cycle as the
+  // request crosses and by one register cycle as done crosses back.
   task automatic fairness_case(input int bank);
     int idle_edges;
     int edges;
@@ -984,7 +986,7 @@
         worst = edges;
     end
     wait_quiet();
-    grants = 5;
+    grants = 7;
     allowed = idle_edges + $ceil((grants + 1) * period_ns / REG_PERIOD_NS) + 1;
     note($sformatf("bank %0d: debug read acknowledged after %0d register cycles on an idle bank, at most %0d under load (%0d allowed)",
                    bank, idle_edges, worst, allowed));
@@ -1135,11 +1137,14 @@
 
   // Short retransmissions on layer 0, each with one word in bank 3, while decoder port 0 reads a
   // process of three words from bank 3 over and over and layer 1 streams. Every third cycle bank 3
-  // grants a combine read of engine 0, then the write-back of an older one while the table is full,
-  // then the decoder read. The pointer of the released arbiter moves past every grant, so the
-  // decoder read after a write-back and the combine read after a decoder read each win over CR1,
-  // which loses every cycle until layer 0 or the decoder stops. An engine reaches one bank at most
-  // once in three cycles, so layer 0 alone does not hold CR1 up.
+  // has a combine read of engine 0, the write-back of an older one while the table is full, and the
+  // decoder read. A grant moves the pointer of its own class only, so a write-back grant leaves CR1
+  // ahead of the decoder read, and the released arbiter's endless wait of CR1 is gone. With these
+  // requesters CR1 loses at most 5 grants in one bank: CR0 and DR0 once each in the order of the
+  // reads, DR0 once more while the table is full and no entry holds data yet, and two write-backs
+  // while the table is full, one for a table that is full when CR1 arrives and one after CR0 fills
+  // it again. Engine 1's words pass banks 3, 4 and 5 in turn, which carry the same traffic, and the
+  // bank grants in every cycle, so its reads fall behind by at most 15 cycles.
   //
   // The wait of CR1 is also timed through decoder port 1. A command issues no read before the
   // combine reads of every beat accepted ahead of it are granted, so one-word commands in an idle
@@ -1155,6 +1160,7 @@
     int bank;
     int stream;
     int alone;
+    int bound;
 
     transmissions = 800;
     bank = 3;
@@ -1195,9 +1201,13 @@
                    bank, stall_longest, stall_longest_grants, bank));
     note($sformatf("decoder 1 behind layer 1: first word after at most %0d cycles alone, %0d under the short transmissions, so the combine reads waited up to %0d cycles more",
                    alone, hold_latency, hold_latency - alone));
-    if (stall_longest < 3 * transmissions / 2)
-      fail($sformatf("llr1_ready low for at most %0d cycles in a row, at least %0d expected while combine read 1 loses every round of bank %0d",
-                     stall_longest, 3 * transmissions / 2, bank));
+    bound = 3 * 5;
+    if (stall_longest > bound)
+      fail($sformatf("llr1_ready low for %0d cycles in a row, at most %0d allowed by the round robin of each class",
+                     stall_longest, bound));
+    if (hold_latency - alone > bound)
+      fail($sformatf("the combine reads ahead of a decoder 1 command waited %0d cycles more than under layer 1 alone, at most %0d allowed",
+                     hold_latency - alone, bound));
     read_all(0, 10);
   endtask
 
