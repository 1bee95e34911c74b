// Unit checks, bound into the RTL of both levels

// Clock gate
module pcu_clock_gate_assertions (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic reset,
  input logic gclk
);

  // Sampled at the gated edge, the inputs are the values that the ICG latched
  // in the low phase before it.
  gate_closed_when_idle: assert property (
    @(posedge gclk) enable || reset || test_enable
  ) else $error("%m: gated clock rose with enable, reset and test enable low");

endmodule

// Line-store write buffer slot
module pcu_line_slot_assertions (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        strobe,
  input logic [15:0] sample,
  input logic [15:0] held
);

  slot_loads: assert property (
    @(posedge clk) !rst_n || strobe |=> held == $past(sample)
  ) else $error("%m: slot did not take the sample on its write strobe or in reset");

  slot_holds: assert property (
    @(posedge clk) rst_n && !scan_en && !strobe |=> $stable(held)
  ) else $error("%m: slot changed without its write strobe");

endmodule

// Line-store write buffer
module pcu_line_pair_assertions (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         write_valid,
  input logic [11:0]  index,
  input logic [15:0]  sample,
  input logic [127:0] buffer
);

  // One instance a slot, since Verilator mixes up properties that read
  // signals declared inside a generate loop.
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    pcu_line_slot_assertions u_slot (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .strobe  (write_valid && index[2:0] == 3'(slot)),
      .sample  (sample),
      .held    (buffer[16*slot +: 16])
    );
  end

endmodule

// MAC lane enable
module pcu_mac_lane_assertions (
  input logic clk,
  input logic rst_n,
  input logic enable
);

  enable_cleared: assert property (
    @(posedge clk) !rst_n |=> !enable
  ) else $error("%m: lane enable high in the cycle after a reset cycle");

endmodule

bind pcu_clock_gate pcu_clock_gate_assertions u_assertions (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .reset       (reset),
  .gclk        (gclk)
);

bind pcu_line_pair pcu_line_pair_assertions u_assertions (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .write_valid (write_valid),
  .index       (index),
  .sample      (sample),
  .buffer      (buffer)
);

bind pcu_mac_lane pcu_mac_lane_assertions u_assertions (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (enable)
);
