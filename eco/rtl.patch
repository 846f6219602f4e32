diff -ruN a/rtl/irc_apb_regs.sv b/rtl/irc_apb_regs.sv
--- a/rtl/irc_apb_regs.sv
+++ b/rtl/irc_apb_regs.sv
@@ -24,6 +24,7 @@
   output logic                                 reg_comp_en,
   output logic                                 reg_dither_en,
   output logic                                 reg_seq_en,
+  output logic                                 reg_black_en,
   output logic                                 reg_hold,
   output logic [7:0]                           reg_decay,
   output logic [8:0]                           reg_w_centre,
@@ -96,11 +97,13 @@
       reg_comp_en <= 1'b0;
       reg_dither_en <= 1'b1;
       reg_seq_en <= 1'b1;
+      reg_black_en <= 1'b0;
       reg_hold <= 1'b0;
     end else if (ctrl_load) begin
       reg_comp_en <= apb_pwdata[0];
       reg_dither_en <= apb_pwdata[1];
       reg_seq_en <= apb_pwdata[2];
+      reg_black_en <= apb_pwdata[3];
       reg_hold <= apb_pwdata[4];
     end
   end
@@ -292,7 +295,7 @@
       BANK_CONTROL: begin
         case (word)
           WORD_ID: read_data = ID_VALUE;
-          WORD_CTRL: read_data = {27'd0, reg_hold, 1'b0, reg_seq_en, reg_dither_en, reg_comp_en};
+          WORD_CTRL: read_data = {27'd0, reg_hold, reg_black_en, reg_seq_en, reg_dither_en, reg_comp_en};
           WORD_STATUS: read_data = {28'd0, status};
           WORD_IRQ_EN: read_data = {28'd0, irq_en};
           WORD_DECAY: read_data = {24'd0, reg_decay};
diff -ruN a/rtl/irc_cfg_xfer.sv b/rtl/irc_cfg_xfer.sv
--- a/rtl/irc_cfg_xfer.sv
+++ b/rtl/irc_cfg_xfer.sv
@@ -33,6 +33,7 @@
   input  logic                                 reg_comp_en,
   input  logic                                 reg_dither_en,
   input  logic                                 reg_seq_en,
+  input  logic                                 reg_black_en,
   input  logic                                 reg_hold,
   input  logic [7:0]                           reg_decay,
   input  logic [8:0]                           reg_w_centre,
@@ -185,6 +186,7 @@
       cfg_comp_en <= 1'b0;
       cfg_dither_en <= 1'b1;
       cfg_seq_en <= 1'b1;
+      cfg_black_en <= 1'b0;
       cfg_decay <= '0;
       cfg_w_centre <= 9'd256;
       cfg_w_edge <= '0;
@@ -194,6 +196,7 @@
       cfg_comp_en <= reg_comp_en;
       cfg_dither_en <= reg_dither_en;
       cfg_seq_en <= reg_seq_en;
+      cfg_black_en <= reg_black_en;
       cfg_decay <= reg_decay;
       cfg_w_centre <= reg_w_centre;
       cfg_w_edge <= reg_w_edge;
@@ -218,9 +221,6 @@
     end
   end
 
-  // black-level handling is reserved in this revision
-  assign cfg_black_en = 1'b0;
-
   // pixel side: event counts
   // each event kind advances a gray count, so that events closer together than a pclk
   // period still change what the pclk side samples. one kind has at most one event a
diff -ruN a/rtl/irc_dither.sv b/rtl/irc_dither.sv
--- a/rtl/irc_dither.sv
+++ b/rtl/irc_dither.sv
@@ -6,8 +6,11 @@
   input  logic         test_en,
 
   input  logic         cfg_dither_en,
+  input  logic         cfg_black_en,
 
   input  logic         in_de,
+  input  logic [35:0]  in_pix0,
+  input  logic [35:0]  in_pix1,
   input  logic [11:0]  in_pair_x,
   input  logic         line_end,
   input  logic         frame_start,
@@ -289,6 +292,23 @@
     end
   end
 
+  // black pixels, all three input codes 0, carried with the pair to the loop
+  logic black0_stage2;
+  logic black1_stage2;
+  logic black0_stage3;
+  logic black1_stage3;
+  logic black0_stage4;
+  logic black1_stage4;
+
+  always_ff @(posedge clk) begin
+    black0_stage2 <= in_pix0 == '0;
+    black1_stage2 <= in_pix1 == '0;
+    black0_stage3 <= black0_stage2;
+    black1_stage3 <= black1_stage2;
+    black0_stage4 <= black0_stage3;
+    black1_stage4 <= black1_stage3;
+  end
+
   // stage 4 fraction plus line above, integer part and its near-saturation flags
   logic [8:0] base0 [COLORS];
   logic [8:0] base1 [COLORS];
@@ -330,20 +350,27 @@
   // stage 5 diffusion loop, one cycle for both pixels and all colors
   logic [8:0] sum0 [COLORS];
   logic [8:0] sum1 [COLORS];
+  logic [3:0] left_residue [COLORS];
   logic [3:0] residue_pix0 [COLORS];
   logic [3:0] residue_pix1 [COLORS];
   logic carry0 [COLORS];
   logic carry1 [COLORS];
+  logic clear0 [COLORS];
+  logic clear1 [COLORS];
   logic [3:0] loop_residue [COLORS];
+  logic loop_pass [COLORS];
 
   always_comb begin
     for (int color = 0; color < COLORS; color++) begin
-      sum0[color] = base0[color] + 9'(loop_residue[color] * 7);
-      residue_pix0[color] = sum0[color][7:4];
+      left_residue[color] = loop_pass[color] ? loop_residue[color] : 4'd0;
+      sum0[color] = base0[color] + 9'(left_residue[color] * 7);
       carry0[color] = sum0[color][8];
+      clear0[color] = cfg_black_en & (black0_stage4 | full0_stage4[color] | (near0_stage4[color] & carry0[color]));
+      residue_pix0[color] = clear0[color] ? 4'd0 : sum0[color][7:4];
       sum1[color] = base1[color] + 9'(residue_pix0[color] * 7);
       residue_pix1[color] = sum1[color][7:4];
       carry1[color] = sum1[color][8];
+      clear1[color] = cfg_black_en & (black1_stage4 | full1_stage4[color] | (near1_stage4[color] & carry1[color]));
     end
   end
 
@@ -358,6 +385,14 @@
     end
   end
 
+  // the black and 1023 test of pixel 1 ends too late to clear the loop register, so it is
+  // held here and masks the residue where the next pair and the line buffer take it
+  always_ff @(posedge clk) begin
+    for (int color = 0; color < COLORS; color++) begin
+      loop_pass[color] <= ~clear1[color];
+    end
+  end
+
   logic [3:0] first_residue [COLORS];
   logic carry0_stage5 [COLORS];
   logic carry1_stage5 [COLORS];
@@ -438,7 +473,7 @@
   always_comb begin
     for (int color = 0; color < COLORS; color++) begin
       pair_residues[4 * color +: 4] = dith_de ? first_residue[color] : 4'd0;
-      pair_residues[12 + 4 * color +: 4] = dith_de ? loop_residue[color] : 4'd0;
+      pair_residues[12 + 4 * color +: 4] = dith_de ? left_residue[color] : 4'd0;
     end
   end
 
diff -ruN a/rtl/quire_irc.sv b/rtl/quire_irc.sv
--- a/rtl/quire_irc.sv
+++ b/rtl/quire_irc.sv
@@ -300,6 +300,7 @@
   logic reg_comp_en;
   logic reg_dither_en;
   logic reg_seq_en;
+  logic reg_black_en;
   logic reg_hold;
   logic [7:0] reg_decay;
   logic [8:0] reg_w_centre;
@@ -312,6 +313,7 @@
   logic cfg_comp_en;
   logic cfg_dither_en;
   logic cfg_seq_en;
+  logic cfg_black_en;
   logic [7:0] cfg_decay;
   logic [8:0] cfg_w_centre;
   logic [8:0] cfg_w_edge;
@@ -346,6 +348,7 @@
     .reg_comp_en(reg_comp_en),
     .reg_dither_en(reg_dither_en),
     .reg_seq_en(reg_seq_en),
+    .reg_black_en(reg_black_en),
     .reg_hold(reg_hold),
     .reg_decay(reg_decay),
     .reg_w_centre(reg_w_centre),
@@ -356,7 +359,6 @@
     .reg_gain_points(reg_gain_points)
   );
 
-  // black-level handling is not used in this revision
   irc_cfg_xfer u_cfg_xfer (
     .clk(pix_clk),
     .rst(pix_rst),
@@ -368,7 +370,7 @@
     .cfg_comp_en(cfg_comp_en),
     .cfg_dither_en(cfg_dither_en),
     .cfg_seq_en(cfg_seq_en),
-    .cfg_black_en(),
+    .cfg_black_en(cfg_black_en),
     .cfg_decay(cfg_decay),
     .cfg_w_centre(cfg_w_centre),
     .cfg_w_edge(cfg_w_edge),
@@ -386,6 +388,7 @@
     .reg_comp_en(reg_comp_en),
     .reg_dither_en(reg_dither_en),
     .reg_seq_en(reg_seq_en),
+    .reg_black_en(reg_black_en),
     .reg_hold(reg_hold),
     .reg_decay(reg_decay),
     .reg_w_centre(reg_w_centre),
@@ -644,7 +647,10 @@
     .rst(pix_rst),
     .test_en(scan_en),
     .cfg_dither_en(cfg_dither_en),
+    .cfg_black_en(cfg_black_en),
     .in_de(in_de),
+    .in_pix0(in_pix0),
+    .in_pix1(in_pix1),
     .in_pair_x(in_pair_x),
     .line_end(line_end),
     .frame_start(frame_start),
