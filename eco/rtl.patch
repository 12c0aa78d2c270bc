--- a/rtl/hailstone_merge.sv
+++ b/rtl/hailstone_merge.sv
@@ -64,22 +64,29 @@
     return fold;
   endfunction
 
-  // bucket fold of a key
+  // Bucket fold of a key. Group k of the key is rotated right by k bits before the XOR, and the key's top
+  // bit is line[32] again. Plain XOR of the groups gave the same bit pairs as the bank fold, so for one
+  // warp and tag a bank's lines reached only 16 of its 64 buckets. Each bucket bit still takes eight terms.
   function automatic logic [5:0] bucket_fold(input logic [47:0] key);
     logic [5:0] fold;
     fold = '0;
     for (int k = 0; k < 8; k++) begin
-      fold = fold ^ key[6*k +: 6];
+      for (int j = 0; j < 6; j++) begin
+        fold[j] = fold[j] ^ key[6*k + (j + k) % 6];
+      end
     end
     return fold;
   endfunction
 
-  // signature fold of a key
+  // Signature fold of a key, rotated in the same way, with line[0] as the key's top bit. Each signature
+  // bit takes six terms.
   function automatic logic [7:0] signature_fold(input logic [47:0] key);
     logic [7:0] fold;
     fold = '0;
     for (int k = 0; k < 6; k++) begin
-      fold = fold ^ key[8*k +: 8];
+      for (int j = 0; j < 8; j++) begin
+        fold[j] = fold[j] ^ key[8*k + (j + k) % 8];
+      end
     end
     return fold;
   endfunction
@@ -125,8 +132,8 @@
       line[i] = head_addr[40*i+7 +: 33];
       sector[i] = head_addr[40*i+5 +: 2];
       bank[i] = bank_fold(line[i]);
-      bucket[i] = bucket_fold({1'b0, head_tag, head_warp, line[i]});
-      signature[i] = signature_fold({1'b0, head_tag, head_warp, line[i]});
+      bucket[i] = bucket_fold({line[i][32], head_tag, head_warp, line[i]});
+      signature[i] = signature_fold({line[i][0], head_tag, head_warp, line[i]});
     end
   end
 
