module meas_stream (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic beat_valid,
  input  logic beat_first,
  input  logic [63:0] beat_data,
  output logic [63:0] meas_data,
  output logic meas_valid,
  input  logic meas_ready,
  output logic drop_event
);

  localparam int DEPTH = 16;
  localparam int RECORD_BEATS = 9;

  logic [63:0] entries [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic accepting;
  logic room;
  logic push;
  logic pop;

  // a record is taken whole or dropped whole, decided at its first beat
  assign room = (count <= 5'(DEPTH - RECORD_BEATS));
  assign push = beat_valid & (beat_first ? room : accepting);
  assign pop = meas_valid & meas_ready;
  assign drop_event = beat_valid & beat_first & ~room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (beat_valid && beat_first) begin
        accepting <= room;
      end
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push && !pop) begin
        count <= count + 5'd1;
      end else if (pop && !push) begin
        count <= count - 5'd1;
      end
    end
  end

  // storage, one clock gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == 4'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [63:0] value;

    always_ff @(posedge entry_clk) begin
      value <= beat_data;
    end

    assign entries[index] = value;
  end

  assign meas_valid = (count != 5'd0);
  assign meas_data = entries[read_pointer];

endmodule
