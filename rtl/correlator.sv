module correlator
  import trk_pkg::*;
  import trk_part_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic multiply,
  input  logic accumulate,
  input  logic first,
  input  logic epoch,
  input  logic [LOBES-1:0][1:0][FILTER_WIDTH-1:0] filtered,
  input  logic [TAPS-1:0][CHIP_SUM_WIDTH-1:0] chip_sum,
  input  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] start_accumulator,
  input  logic [ACCUMULATORS-1:0] start_saturated,
  output logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] accumulator,
  output logic [ACCUMULATORS-1:0] saturated
);

  localparam int SUM_WIDTH = ACC_WIDTH + 1;
  localparam logic [ACC_WIDTH-1:0] ACC_MAX = {1'b0, {(ACC_WIDTH - 1){1'b1}}};
  localparam logic [ACC_WIDTH-1:0] ACC_MIN = {1'b1, {(ACC_WIDTH - 1){1'b0}}};

  logic product_clk;
  logic accumulator_clk;
  logic [ACCUMULATORS-1:0][PRODUCT_WIDTH-1:0] product;

  clock_gate u_product_gate (
    .clk(clk),
    .enable(multiply),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(accumulate),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  // accumulator a = lobe * 6 + tap * 2 + iq
  for (genvar index = 0; index < ACCUMULATORS; index++) begin : g_accumulator
    localparam int LOBE = index / 6;
    localparam int TAP = (index / 2) % 3;
    localparam int IQ = index % 2;

    logic signed [PRODUCT_WIDTH-1:0] filter_value;
    logic signed [PRODUCT_WIDTH-1:0] chip_value;
    logic signed [PRODUCT_WIDTH-1:0] product_next;
    logic signed [ACC_WIDTH-1:0] base;
    logic base_saturated;
    logic signed [SUM_WIDTH-1:0] sum;
    logic high;
    logic low;

    assign filter_value = PRODUCT_WIDTH'(signed'(filtered[LOBE][IQ]));
    assign chip_value = PRODUCT_WIDTH'(signed'(chip_sum[TAP]));
    assign product_next = filter_value * chip_value;

    always_ff @(posedge product_clk) begin
      product[index] <= product_next;
    end

    // the first group of a slot adds to the context, or to zero in an epoch chunk
    always_comb begin
      if (first && epoch) begin
        base = '0;
        base_saturated = 1'b0;
      end else if (first) begin
        base = start_accumulator[index];
        base_saturated = start_saturated[index];
      end else begin
        base = accumulator[index];
        base_saturated = saturated[index];
      end
    end

    assign sum = SUM_WIDTH'(base) + (SUM_WIDTH'(signed'(product[index])) <<< CHIP_SUM_SHIFT);
    assign high = !sum[SUM_WIDTH-1] && sum[SUM_WIDTH-2];
    assign low = sum[SUM_WIDTH-1] && !sum[SUM_WIDTH-2];

    always_ff @(posedge accumulator_clk) begin
      if (high) begin
        accumulator[index] <= ACC_MAX;
      end else if (low) begin
        accumulator[index] <= ACC_MIN;
      end else begin
        accumulator[index] <= sum[ACC_WIDTH-1:0];
      end
      saturated[index] <= base_saturated | high | low;
    end
  end

endmodule
