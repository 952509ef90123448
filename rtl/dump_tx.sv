module dump_tx
  import trk_pkg::*;
  import trk_part_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load,
  input  logic [2:0] slot,
  input  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] accumulator,
  input  logic [ACCUMULATORS-1:0] saturated,
  output logic [63:0] dump_data,
  output logic dump_valid,
  input  logic dump_ready
);

  localparam int WORDS = 5;
  localparam int PAYLOAD_WIDTH = 56;
  localparam int RECORD_WIDTH = ACCUMULATORS * ACC_WIDTH + ACCUMULATORS;
  localparam int PAYLOAD_BITS = WORDS * PAYLOAD_WIDTH;

  logic record_clk;
  logic output_clk;
  logic busy;
  logic accept;
  logic send;
  logic [2:0] word_index;
  logic [2:0] record_slot;
  logic [RECORD_WIDTH-1:0] record;
  logic [PAYLOAD_BITS-1:0] payload;
  logic [PAYLOAD_WIDTH-1:0] payload_word;

  // a record that finds the buffer busy is not taken
  assign accept = load && !busy;
  assign send = busy && (!dump_valid || dump_ready);

  clock_gate u_record_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= {saturated, accumulator};
    record_slot <= slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word_index <= '0;
    end else if (accept) begin
      busy <= 1'b1;
      word_index <= '0;
    end else if (send) begin
      busy <= word_index != 3'(WORDS - 1);
      word_index <= word_index + 1'b1;
    end
  end

  assign payload = PAYLOAD_BITS'(record);

  always_comb begin
    payload_word = payload[0 +: PAYLOAD_WIDTH];
    for (int word = 1; word < WORDS; word++) begin
      if (word_index == 3'(word)) begin
        payload_word = payload[word * PAYLOAD_WIDTH +: PAYLOAD_WIDTH];
      end
    end
  end

  // output register
  clock_gate u_output_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    dump_data <= {2'b00, record_slot, word_index, payload_word};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else if (send) begin
      dump_valid <= 1'b1;
    end else if (dump_ready) begin
      dump_valid <= 1'b0;
    end
  end

endmodule
