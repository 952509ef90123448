module dump_collect (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic link_valid,
  input  logic [63:0] link_data,
  output logic store_request,
  output logic [7:0] store_address,
  output logic [63:0] store_data
);

  // link word bits [63:56] are partition, slot and word index, which is exactly the store address
  logic word_clk;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(link_valid),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    store_data <= link_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_request <= 1'b0;
    end else begin
      store_request <= link_valid;
    end
  end

  assign store_address = store_data[63:56];

endmodule
