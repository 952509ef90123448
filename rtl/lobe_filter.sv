module lobe_filter
  import trk_pkg::*;
  import trk_part_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic advance,
  input  logic first,
  input  logic signed [BLOCK_WIDTH-1:0] block_i,
  input  logic signed [BLOCK_WIDTH-1:0] block_q,
  input  logic signed [FILTER_WIDTH-1:0] start_i,
  input  logic signed [FILTER_WIDTH-1:0] start_q,
  output logic signed [FILTER_WIDTH-1:0] filtered_i,
  output logic signed [FILTER_WIDTH-1:0] filtered_q
);

  localparam int DIFFERENCE_WIDTH = FILTER_WIDTH + 1;

  logic stage_clk;
  logic signed [FILTER_WIDTH-1:0] state_i;
  logic signed [FILTER_WIDTH-1:0] state_q;
  logic signed [DIFFERENCE_WIDTH-1:0] difference_i;
  logic signed [DIFFERENCE_WIDTH-1:0] difference_q;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  assign state_i = first ? start_i : filtered_i;
  assign state_q = first ? start_q : filtered_q;

  // y + ((b - y) >>> 1), which always fits the state width
  assign difference_i = DIFFERENCE_WIDTH'(block_i) - DIFFERENCE_WIDTH'(state_i);
  assign difference_q = DIFFERENCE_WIDTH'(block_q) - DIFFERENCE_WIDTH'(state_q);
  always_ff @(posedge stage_clk) begin
    filtered_i <= FILTER_WIDTH'(DIFFERENCE_WIDTH'(state_i) + (difference_i >>> 1));
    filtered_q <= FILTER_WIDTH'(DIFFERENCE_WIDTH'(state_q) + (difference_q >>> 1));
  end

endmodule
