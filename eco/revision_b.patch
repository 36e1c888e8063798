diff -ruN a/rtl/msc_coordinate.sv b/rtl/msc_coordinate.sv
--- a/rtl/msc_coordinate.sv
+++ b/rtl/msc_coordinate.sv
@@ -26,6 +26,7 @@
 
     output logic             pair_valid,
     output logic             pair_last,
+    output logic             pair_row_end,
     output logic [1:0][5:0]  pair_x0,
     output logic [1:0][4:0]  pair_ax,
     output logic [1:0][5:0]  pair_y0,
@@ -430,6 +431,7 @@
     logic                      interpolation_clock;
     logic                      base_valid;
     logic                      base_last;
+    logic                      base_row_end;
     logic [2:0]                base_fraction;
     logic signed [21:0]        base_x;
     logic signed [21:0]        base_y;
@@ -447,11 +449,13 @@
 
     always_ff @(posedge interpolation_clock or negedge rst_n) begin
         if (!rst_n) begin
-            base_valid <= 1'b0;
-            base_last  <= 1'b0;
+            base_valid   <= 1'b0;
+            base_last    <= 1'b0;
+            base_row_end <= 1'b0;
         end else begin
-            base_valid <= step_valid;
-            base_last  <= tile_end;
+            base_valid   <= step_valid;
+            base_last    <= tile_end;
+            base_row_end <= step_pair == 5'd27;
         end
     end
 
@@ -474,6 +478,7 @@
     logic signed [27:0]  sum_y [2];
     logic                grid_valid;
     logic                grid_last;
+    logic                grid_row_end;
     logic [1:0][15:0]    grid_x;
     logic [1:0][15:0]    grid_y;
     logic signed [12:0]  grid_origin_x;
@@ -491,11 +496,13 @@
 
     always_ff @(posedge interpolation_clock or negedge rst_n) begin
         if (!rst_n) begin
-            grid_valid <= 1'b0;
-            grid_last  <= 1'b0;
+            grid_valid   <= 1'b0;
+            grid_last    <= 1'b0;
+            grid_row_end <= 1'b0;
         end else begin
-            grid_valid <= base_valid;
-            grid_last  <= base_last;
+            grid_valid   <= base_valid;
+            grid_last    <= base_last;
+            grid_row_end <= base_row_end;
         end
     end
 
@@ -533,11 +540,13 @@
 
     always_ff @(posedge coordinate_clock or negedge rst_n) begin
         if (!rst_n) begin
-            pair_valid <= 1'b0;
-            pair_last  <= 1'b0;
+            pair_valid   <= 1'b0;
+            pair_last    <= 1'b0;
+            pair_row_end <= 1'b0;
         end else begin
-            pair_valid <= grid_valid;
-            pair_last  <= grid_last;
+            pair_valid   <= grid_valid;
+            pair_last    <= grid_last;
+            pair_row_end <= grid_row_end;
         end
     end
 
diff -ruN a/rtl/msc_feather.sv b/rtl/msc_feather.sv
--- a/rtl/msc_feather.sv
+++ b/rtl/msc_feather.sv
@@ -5,10 +5,12 @@
     input  logic             rst_n,
 
     input  logic             data_valid,
+    input  logic             data_pair,
     input  logic             data_last,
     input  logic             data_feather,
 
     input  logic             sample_valid,
+    input  logic             sample_pair,
     input  logic             sample_last,
     input  logic             sample_feather,
     input  logic [1:0][7:0]  sample_pixel,
@@ -22,7 +24,22 @@
     output logic [15:0]      out_data
 );
 
-    // Output position of the pair whose tile words have just arrived
+    // Complete a beat with pixel 1 of a pair, or with a pixel that follows
+    // one held from the pair before
+    logic data_odd;
+    logic data_beat;
+
+    assign data_beat = data_valid && (data_odd || data_pair);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            data_odd <= 1'b0;
+        end else if (data_valid) begin
+            data_odd <= data_odd ^ !data_pair;
+        end
+    end
+
+    // Output position of the beat whose tile words have just arrived
     logic [4:0] position_pair;
     logic [5:0] position_row;
 
@@ -30,7 +47,7 @@
         if (!rst_n) begin
             position_pair <= 5'd0;
             position_row  <= 6'd0;
-        end else if (data_valid) begin
+        end else if (data_beat) begin
             if (data_last) begin
                 position_pair <= 5'd0;
                 position_row  <= 6'd0;
@@ -51,7 +68,7 @@
             reference_port1_enable <= 2'd0;
         end else begin
             for (int bank = 0; bank < 2; bank++) begin
-                reference_port1_enable[bank] <= data_valid && data_feather && !position_pair[0] && position_row[0] == bank[0];
+                reference_port1_enable[bank] <= data_beat && data_feather && !position_pair[0] && position_row[0] == bank[0];
             end
         end
     end
@@ -81,6 +98,30 @@
         blend_bank      <= window_bank[1];
     end
 
+    // Pack the pixels into beats, holding one where a beat is still open
+    logic            sample_odd;
+    logic            sample_beat;
+    logic [7:0]      held_pixel;
+    logic [1:0][7:0] beat_pixel;
+
+    assign sample_beat   = sample_valid && (sample_odd || sample_pair);
+    assign beat_pixel[0] = sample_odd ? held_pixel : sample_pixel[0];
+    assign beat_pixel[1] = sample_odd ? sample_pixel[0] : sample_pixel[1];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sample_odd <= 1'b0;
+        end else if (sample_valid) begin
+            sample_odd <= sample_odd ^ !sample_pair;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (sample_valid && sample_odd == sample_pair) begin
+            held_pixel <= sample_odd ? sample_pixel[1] : sample_pixel[0];
+        end
+    end
+
     // Blend with the reference, weighted along travel
     logic [31:0]     reference_word;
     logic [1:0][7:0] reference_pixel;
@@ -93,7 +134,7 @@
     always_comb begin
         for (int pixel = 0; pixel < 2; pixel++) begin
             blended[pixel] = 8'((14'({reference_pixel[pixel], 6'd0}) + 14'd32
-                               + (14'(sample_pixel[pixel]) - 14'(reference_pixel[pixel])) * 14'(blend_weight[pixel])) >> 6);
+                               + (14'(beat_pixel[pixel]) - 14'(reference_pixel[pixel])) * 14'(blend_weight[pixel])) >> 6);
         end
     end
 
@@ -102,14 +143,14 @@
             out_valid <= 1'b0;
             out_last  <= 1'b0;
         end else begin
-            out_valid <= sample_valid;
+            out_valid <= sample_beat;
             out_last  <= sample_last;
         end
     end
 
     always_ff @(posedge clk) begin
-        if (sample_valid) begin
-            out_data <= sample_feather ? blended : sample_pixel;
+        if (sample_beat) begin
+            out_data <= sample_feather ? blended : beat_pixel;
         end
     end
 
diff -ruN a/rtl/msc_issue.sv b/rtl/msc_issue.sv
--- a/rtl/msc_issue.sv
+++ b/rtl/msc_issue.sv
@@ -9,6 +9,7 @@
 
     input  logic            pair_valid,
     input  logic            pair_last,
+    input  logic            pair_row_end,
     input  logic [1:0][5:0] pair_x0,
     input  logic [1:0][4:0] pair_ax,
     input  logic [1:0][5:0] pair_y0,
@@ -30,8 +31,7 @@
     output logic            released_half,
 
     output logic            read_valid,
-    output logic            read_first,
-    output logic            read_split,
+    output logic            read_pair,
     output logic            read_last,
     output logic            read_feather,
     output logic [1:0][2:0] read_column,
@@ -61,6 +61,32 @@
         end
     endfunction
 
+    // Pixel left over from a pair that issued its pixel 0 alone
+    logic       carry_valid;
+    logic [5:0] carry_x0;
+    logic [4:0] carry_ax;
+    logic [5:0] carry_y0;
+    logic [4:0] carry_ay;
+    logic       carry_row_end;
+    logic       carry_last;
+
+    // Pair entering: the leftover pixel and pixel 0, or the next two pixels
+    logic [1:0][5:0] entry_x0;
+    logic [1:0][4:0] entry_ax;
+    logic [1:0][5:0] entry_y0;
+    logic [1:0][4:0] entry_ay;
+    logic            entry_valid;
+    logic            entry_pair;
+    logic            entering;
+
+    assign entry_x0    = carry_valid ? {pair_x0[0], carry_x0} : pair_x0;
+    assign entry_ax    = carry_valid ? {pair_ax[0], carry_ax} : pair_ax;
+    assign entry_y0    = carry_valid ? {pair_y0[0], carry_y0} : pair_y0;
+    assign entry_ay    = carry_valid ? {pair_ay[0], carry_ay} : pair_ay;
+    assign entry_valid = carry_valid || pair_valid;
+    assign entry_pair  = pair_valid && !(carry_valid && carry_row_end);
+    assign entering    = entry_valid && !hold;
+
     // Conflict check on the pair entering
     logic [3:0][8:0] words0;
     logic [3:0][8:0] words1;
@@ -69,123 +95,121 @@
     logic [3:0]      second_enable;
     logic            conflict;
     logic            stall_set;
+    logic            single;
 
-    assign words0 = pixel_words(pair_x0[0], pair_y0[0]);
-    assign words1 = pixel_words(pair_x0[1], pair_y0[1]);
+    assign words0 = pixel_words(entry_x0[0], entry_y0[0]);
+    assign words1 = pixel_words(entry_x0[1], entry_y0[1]);
 
     always_comb begin
         for (int bank = 0; bank < 4; bank++) begin
-            first_enable[bank]  = words0[bank][8] || words1[bank][8];
+            first_enable[bank]  = words0[bank][8] || words1[bank][8] && !single;
             first_address[bank] = words0[bank][8] ? words0[bank][7:0] : words1[bank][7:0];
             second_enable[bank] = words0[bank][8] && words1[bank][8] && words0[bank][7:0] != words1[bank][7:0];
         end
     end
 
     assign conflict  = |second_enable;
-    assign stall_set = pair_valid && !hold && conflict;
+    assign stall_set = entering && entry_pair && conflict;
+    assign single    = !entry_pair || conflict;
 
-    // Stall register, one copy for each bank and each generator region
-    // Every copy has the same next-state function, so they agree in every
-    // cycle. The copies are kept apart so that each stays beside its loads.
-    (* keep *) logic stall_bank0;
-    (* keep *) logic stall_bank1;
-    (* keep *) logic stall_bank2;
-    (* keep *) logic stall_bank3;
-    (* keep *) logic stall_issue;
+    // Stall register
+    // A conflicting pair issues pixel 0 alone, and its pixel 1 becomes
+    // pixel 0 of the next pair. The generator holds when pixel 0 was the
+    // leftover, because pixel 0 of the pair stage is then still to issue.
+    logic stall_issue;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            stall_bank0         <= 1'b0;
-            stall_bank1         <= 1'b0;
-            stall_bank2         <= 1'b0;
-            stall_bank3         <= 1'b0;
-            stall_stepper       <= 1'b0;
-            stall_interpolation <= 1'b0;
-            stall_coordinate    <= 1'b0;
-            stall_issue         <= 1'b0;
+            stall_issue <= 1'b0;
         end else begin
-            stall_bank0         <= !stall_bank0 && stall_set;
-            stall_bank1         <= !stall_bank1 && stall_set;
-            stall_bank2         <= !stall_bank2 && stall_set;
-            stall_bank3         <= !stall_bank3 && stall_set;
-            stall_stepper       <= !stall_stepper && stall_set;
-            stall_interpolation <= !stall_interpolation && stall_set;
-            stall_coordinate    <= !stall_coordinate && stall_set;
-            stall_issue         <= !stall_issue && stall_set;
+            stall_issue <= stall_set;
+        end
+    end
+
+    assign stall_cycle         = stall_issue;
+    assign stall_stepper       = carry_valid && entering && single;
+    assign stall_interpolation = stall_stepper;
+    assign stall_coordinate    = stall_stepper;
+
+    // Keep the leftover pixel
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            carry_valid <= 1'b0;
+        end else if (entering) begin
+            carry_valid <= carry_valid ^ single;
         end
     end
 
-    assign stall_cycle = stall_issue;
+    // The leftover registers are read only while carry_valid is set, so they
+    // load in every cycle that the stage is not held. Their enable then does
+    // not wait for the conflict check.
+    always_ff @(posedge clk) begin
+        if (!hold) begin
+            carry_x0      <= pair_x0[1];
+            carry_ax      <= pair_ax[1];
+            carry_y0      <= pair_y0[1];
+            carry_ay      <= pair_ay[1];
+            carry_row_end <= pair_row_end;
+            carry_last    <= pair_last;
+        end
+    end
 
     // Issue register
     logic            issue_clock;
     logic            issue_full;
-    logic            issue_second;
+    logic            issue_single;
     logic            issue_last;
     logic            issue_feather;
-    logic [3:0]      issue_second_enable;
-    logic [3:0][7:0] issue_second_address;
     logic [1:0][2:0] issue_column;
     logic [1:0][1:0] issue_row;
     logic [1:0][4:0] issue_ax;
     logic [1:0][4:0] issue_ay;
-    logic            entering;
-
-    assign entering = pair_valid && !hold && !stall_issue;
 
     msc_clock_gate issue_gate (
         .clk_in      (clk),
-        .enable      (!(stall_issue || hold)),
+        .enable      (!hold),
         .test_enable (scan_mode),
         .clk_out     (issue_clock)
     );
 
     always_ff @(posedge issue_clock) begin
-        issue_last           <= pair_last;
-        issue_feather        <= tile_feather;
-        issue_second_enable  <= second_enable;
-        issue_second_address <= {words1[3][7:0], words1[2][7:0], words1[1][7:0], words1[0][7:0]};
+        issue_single  <= single;
+        issue_last    <= carry_valid ? carry_last : pair_last && !single;
+        issue_feather <= tile_feather;
         for (int pixel = 0; pixel < 2; pixel++) begin
-            issue_column[pixel] <= pair_x0[pixel][2:0];
-            issue_row[pixel]    <= pair_y0[pixel][1:0];
-            issue_ax[pixel]     <= pair_ax[pixel];
-            issue_ay[pixel]     <= pair_ay[pixel];
+            issue_column[pixel] <= entry_x0[pixel][2:0];
+            issue_row[pixel]    <= entry_y0[pixel][1:0];
+            issue_ax[pixel]     <= entry_ax[pixel];
+            issue_ay[pixel]     <= entry_ay[pixel];
         end
     end
 
-    // Track the pair held in the issue register and its second cycle
+    // Track the pair held in the issue register
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            issue_full   <= 1'b0;
-            issue_second <= 1'b0;
+            issue_full <= 1'b0;
         end else begin
-            issue_full   <= stall_issue ? issue_full : entering;
-            issue_second <= stall_issue;
+            issue_full <= entering;
         end
     end
 
     // Bank read enables and addresses
-    // In the stall cycle each bank loads the word that it still owes
-    // pixel 1, otherwise the first-cycle word of the pair entering.
-    logic [3:0]      stall_bank;
     logic [3:0]      bank_enable;
     logic [3:0][7:0] bank_address;
 
-    assign stall_bank = {stall_bank3, stall_bank2, stall_bank1, stall_bank0};
-
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             bank_enable <= 4'd0;
         end else begin
             for (int bank = 0; bank < 4; bank++) begin
-                bank_enable[bank] <= stall_bank[bank] ? issue_second_enable[bank] : pair_valid && !hold && first_enable[bank];
+                bank_enable[bank] <= entering && first_enable[bank];
             end
         end
     end
 
     always_ff @(posedge clk) begin
         for (int bank = 0; bank < 4; bank++) begin
-            bank_address[bank] <= stall_bank[bank] ? issue_second_address[bank] : first_address[bank];
+            bank_address[bank] <= first_address[bank];
         end
     end
 
@@ -197,20 +221,32 @@
     end
 
     // Output buffer credits and hold
+    // A beat takes its credit with the pair that issues its pixel 1.
     localparam int COUNT_WIDTH = $clog2(CREDITS + 1);
 
     logic [COUNT_WIDTH-1:0] credits;
-    logic [COUNT_WIDTH-1:0] credits_next;
-
-    assign credits_next = credits - COUNT_WIDTH'(entering) + COUNT_WIDTH'(credit_return);
+    logic [COUNT_WIDTH-1:0] credits_kept;
+    logic [COUNT_WIDTH-1:0] credits_taken;
+    logic                   taking;
+    logic                   split;
+    logic                   taken;
+
+    // Work out both counts ahead of the conflict check
+    // The check is the longest path of the stage, so its result only selects
+    // between the count with and without the credit.
+    assign credits_kept  = credits + COUNT_WIDTH'(credit_return);
+    assign credits_taken = credits_kept - 1'b1;
+    assign taking        = entering && (carry_valid || entry_pair);
+    assign split         = !carry_valid && conflict;
+    assign taken         = taking && !split;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             credits <= COUNT_WIDTH'(CREDITS);
             hold    <= 1'b0;
         end else begin
-            credits <= credits_next;
-            hold    <= credits_next == '0;
+            credits <= taken ? credits_taken : credits_kept;
+            hold    <= taken ? credits_kept == COUNT_WIDTH'(1) : !(|credits_kept);
         end
     end
 
@@ -218,17 +254,15 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             read_valid    <= 1'b0;
-            read_first    <= 1'b0;
-            read_split    <= 1'b0;
+            read_pair     <= 1'b0;
             read_last     <= 1'b0;
             half_released <= 1'b0;
             released_half <= 1'b0;
         end else begin
-            read_valid    <= issue_full && !stall_issue;
-            read_first    <= issue_full && stall_issue;
-            read_split    <= issue_full && issue_second;
-            read_last     <= issue_full && !stall_issue && issue_last;
-            half_released <= issue_full && !stall_issue && issue_last;
+            read_valid    <= issue_full;
+            read_pair     <= issue_full && !issue_single;
+            read_last     <= issue_full && issue_last;
+            half_released <= issue_full && issue_last;
             released_half <= tile_half;
         end
     end
diff -ruN a/rtl/msc_sampler.sv b/rtl/msc_sampler.sv
--- a/rtl/msc_sampler.sv
+++ b/rtl/msc_sampler.sv
@@ -6,8 +6,7 @@
     input  logic             scan_mode,
 
     input  logic             read_valid,
-    input  logic             read_first,
-    input  logic             read_split,
+    input  logic             read_pair,
     input  logic             read_last,
     input  logic             read_feather,
     input  logic [1:0][2:0]  read_column,
@@ -18,10 +17,12 @@
     input  logic [3:0][31:0] tile_port1_read_data,
 
     output logic             data_valid,
+    output logic             data_pair,
     output logic             data_last,
     output logic             data_feather,
 
     output logic             sample_valid,
+    output logic             sample_pair,
     output logic             sample_last,
     output logic             sample_feather,
     output logic [1:0][7:0]  sample_pixel
@@ -56,8 +57,6 @@
     endfunction
 
     // Align with the read data
-    logic            data_first;
-    logic            data_split;
     logic [1:0][2:0] data_column;
     logic [1:0][1:0] data_row;
     logic [1:0][4:0] data_ax;
@@ -66,13 +65,11 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             data_valid <= 1'b0;
-            data_first <= 1'b0;
-            data_split <= 1'b0;
+            data_pair  <= 1'b0;
             data_last  <= 1'b0;
         end else begin
             data_valid <= read_valid;
-            data_first <= read_first;
-            data_split <= read_split;
+            data_pair  <= read_pair;
             data_last  <= read_last;
         end
     end
@@ -86,9 +83,8 @@
     end
 
     // Select the taps
-    // Pixel 0 takes its taps in the first cycle of a split pair and keeps
-    // them, because a bank may read again for pixel 1 in the second cycle.
     logic            tap_valid;
+    logic            tap_pair;
     logic            tap_last;
     logic            tap_feather;
     logic [1:0]      tap_clock;
@@ -97,7 +93,7 @@
     logic [1:0][4:0] tap_ax;
     logic [1:0][4:0] tap_ay;
 
-    assign tap_load[0] = data_first || (data_valid && !data_split);
+    assign tap_load[0] = data_valid;
     assign tap_load[1] = data_valid;
 
     for (genvar pixel = 0; pixel < 2; pixel++) begin : tap
@@ -126,9 +122,11 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             tap_valid <= 1'b0;
+            tap_pair  <= 1'b0;
             tap_last  <= 1'b0;
         end else begin
             tap_valid <= data_valid;
+            tap_pair  <= data_pair;
             tap_last  <= data_last;
         end
     end
@@ -139,6 +137,7 @@
 
     // Interpolate along x
     logic              row_valid;
+    logic              row_pair;
     logic              row_last;
     logic              row_feather;
     logic              row_clock;
@@ -171,9 +170,11 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             row_valid <= 1'b0;
+            row_pair  <= 1'b0;
             row_last  <= 1'b0;
         end else begin
             row_valid <= tap_valid;
+            row_pair  <= tap_pair;
             row_last  <= tap_last;
         end
     end
@@ -208,9 +209,11 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             sample_valid <= 1'b0;
+            sample_pair  <= 1'b0;
             sample_last  <= 1'b0;
         end else begin
             sample_valid <= row_valid;
+            sample_pair  <= row_pair;
             sample_last  <= row_last;
         end
     end
diff -ruN a/rtl/msc_warp.sv b/rtl/msc_warp.sv
--- a/rtl/msc_warp.sv
+++ b/rtl/msc_warp.sv
@@ -44,6 +44,7 @@
     logic            tile_feather;
     logic            pair_valid;
     logic            pair_last;
+    logic            pair_row_end;
     logic [1:0][5:0] pair_x0;
     logic [1:0][4:0] pair_ax;
     logic [1:0][5:0] pair_y0;
@@ -55,8 +56,7 @@
 
     // Issue stage to sampler
     logic            read_valid;
-    logic            read_first;
-    logic            read_split;
+    logic            read_pair;
     logic            read_last;
     logic            read_feather;
     logic [1:0][2:0] read_column;
@@ -66,9 +66,11 @@
 
     // Sampler to feather
     logic            data_valid;
+    logic            data_pair;
     logic            data_last;
     logic            data_feather;
     logic            sample_valid;
+    logic            sample_pair;
     logic            sample_last;
     logic            sample_feather;
     logic [1:0][7:0] sample_pixel;
@@ -101,6 +103,7 @@
         .grid_port1_read_data (grid_port1_read_data),
         .pair_valid           (pair_valid),
         .pair_last            (pair_last),
+        .pair_row_end         (pair_row_end),
         .pair_x0              (pair_x0),
         .pair_ax              (pair_ax),
         .pair_y0              (pair_y0),
@@ -115,6 +118,7 @@
         .scan_mode           (scan_mode),
         .pair_valid          (pair_valid),
         .pair_last           (pair_last),
+        .pair_row_end        (pair_row_end),
         .pair_x0             (pair_x0),
         .pair_ax             (pair_ax),
         .pair_y0             (pair_y0),
@@ -132,8 +136,7 @@
         .half_released       (half_released),
         .released_half       (released_half),
         .read_valid          (read_valid),
-        .read_first          (read_first),
-        .read_split          (read_split),
+        .read_pair           (read_pair),
         .read_last           (read_last),
         .read_feather        (read_feather),
         .read_column         (read_column),
@@ -147,8 +150,7 @@
         .rst_n                (rst_n),
         .scan_mode            (scan_mode),
         .read_valid           (read_valid),
-        .read_first           (read_first),
-        .read_split           (read_split),
+        .read_pair            (read_pair),
         .read_last            (read_last),
         .read_feather         (read_feather),
         .read_column          (read_column),
@@ -157,9 +159,11 @@
         .read_ay              (read_ay),
         .tile_port1_read_data (tile_port1_read_data),
         .data_valid           (data_valid),
+        .data_pair            (data_pair),
         .data_last            (data_last),
         .data_feather         (data_feather),
         .sample_valid         (sample_valid),
+        .sample_pair          (sample_pair),
         .sample_last          (sample_last),
         .sample_feather       (sample_feather),
         .sample_pixel         (sample_pixel)
@@ -169,9 +173,11 @@
         .clk                       (clk),
         .rst_n                     (rst_n),
         .data_valid                (data_valid),
+        .data_pair                 (data_pair),
         .data_last                 (data_last),
         .data_feather              (data_feather),
         .sample_valid              (sample_valid),
+        .sample_pair               (sample_pair),
         .sample_last               (sample_last),
         .sample_feather            (sample_feather),
         .sample_pixel              (sample_pixel),
diff -ruN a/tb/msc_tb.sv b/tb/msc_tb.sv
--- a/tb/msc_tb.sv
+++ b/tb/msc_tb.sv
@@ -6,7 +6,7 @@
 
     import msc_model::*;
 
-    localparam string REVISION = "A";
+    localparam string REVISION = "B";
 
     // Register map
     localparam logic [12:0] CTRL            = 13'h1000;
