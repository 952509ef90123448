module upd_rx
  import trk_pkg::*;
  import trk_part_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic upd_valid,
  input  logic [63:0] upd_data,
  output logic enable_write,
  output logic [2:0] enable_slot,
  output logic enable_value,
  output logic context_write,
  output logic [5:0] context_address,
  output logic [63:0] context_data,
  output logic [1:0] context_mask,
  output logic code_write,
  output logic code_memory,
  output logic [7:0] code_address,
  output logic [63:0] code_data
);

  logic data_clk;
  logic target_clk;
  logic valid;
  logic [63:0] data;
  logic [3:0] kind;
  logic [2:0] slot;
  logic [1:0] field;
  logic field_write;
  logic data_beat;
  logic data_to_code;
  logic [8:0] target;
  logic header;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= upd_valid;
    end
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(upd_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= upd_data;
  end

  // header fields
  assign kind = data[63:60];
  assign slot = data[59:57];
  assign field = data[56:55];
  assign field_write = kind == UPD_FIELD && field != 2'd3;
  assign header = valid && !data_beat && (kind == UPD_CONTEXT || kind == UPD_CODE);

  // a two-beat kind takes the next valid beat as its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_beat <= 1'b0;
    end else if (valid) begin
      data_beat <= header;
    end
  end

  clock_gate u_target_gate (
    .clk(clk),
    .enable(header),
    .test_enable(scan_en),
    .gated_clk(target_clk)
  );

  always_ff @(posedge target_clk) begin
    data_to_code <= kind == UPD_CODE;
    target <= (kind == UPD_CODE) ? {data[59], data[55:48]} : {3'd0, slot, data[54:52]};
  end

  // writes
  assign enable_write = valid && !data_beat && kind == UPD_ENABLE;
  assign enable_slot = slot;
  assign enable_value = data[0];

  assign context_write = valid && (data_beat ? !data_to_code : field_write);
  assign context_address = data_beat ? target[5:0] : {slot, (field == 2'd2) ? 3'd7 : 3'd6};
  assign context_data = data_beat ? data : {data[31:0], data[31:0]};
  assign context_mask = data_beat ? MASK_FULL : (field == 2'd1) ? MASK_HIGH : MASK_LOW;

  assign code_write = valid && data_beat && data_to_code;
  assign code_memory = target[8];
  assign code_address = target[7:0];
  assign code_data = data;

endmodule
