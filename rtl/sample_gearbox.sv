module sample_gearbox
  import trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic beat_valid,
  input  logic [31:0] beat_data,
  input  logic [2:0] beat_slot,
  input  logic beat_first,
  input  logic beat_last,
  input  logic beat_epoch,
  output logic group_valid,
  output logic [SAMPLES_PER_CYCLE-1:0][7:0] group_samples,
  output logic [2:0] group_slot,
  output logic group_first,
  output logic group_last,
  output logic group_epoch,
  output logic group_single
);

  localparam int HELD = 3;
  localparam int POOL = HELD + 4;

  logic held_clk;
  logic group_clk;
  logic [HELD-1:0][7:0] held;
  logic [1:0] held_count;
  logic flush;
  logic [2:0] slot;
  logic epoch;
  logic [POOL-1:0][7:0] pool;
  logic [2:0] available;
  logic take_group;
  logic take_single;
  logic [1:0] remaining;
  logic [HELD-1:0][7:0] held_next;

  // samples left from earlier words come first
  always_comb begin
    for (int index = 0; index < POOL; index++) begin
      if (index < int'(held_count)) begin
        pool[index] = held[index];
      end else if (index - int'(held_count) < 4) begin
        pool[index] = beat_data[8 * (index - int'(held_count)) +: 8];
      end else begin
        pool[index] = '0;
      end
    end
  end

  assign available = 3'(held_count) + (beat_valid ? 3'd4 : 3'd0);
  assign take_group = available >= 3'(SAMPLES_PER_CYCLE);
  assign take_single = !take_group && flush && held_count != '0;

  always_comb begin
    if (take_group) begin
      remaining = 2'(available - 3'(SAMPLES_PER_CYCLE));
    end else if (take_single) begin
      remaining = '0;
    end else begin
      remaining = 2'(available);
    end
    for (int index = 0; index < HELD; index++) begin
      held_next[index] = take_group ? pool[SAMPLES_PER_CYCLE + index] : pool[index];
    end
  end

  // the slot's last word leaves one sample, sent alone in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
      flush <= 1'b0;
    end else begin
      held_count <= remaining;
      flush <= (beat_valid && beat_last) || (flush && !take_single);
    end
  end

  clock_gate u_held_gate (
    .clk(clk),
    .enable(beat_valid || take_group || take_single),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= held_next;
  end

  clock_gate u_group_gate (
    .clk(clk),
    .enable(take_group || take_single || beat_valid),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_samples <= pool[SAMPLES_PER_CYCLE-1:0];
    if (beat_valid) begin
      slot <= beat_slot;
      epoch <= beat_epoch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      group_single <= 1'b0;
    end else begin
      group_valid <= take_group || take_single;
      group_first <= beat_valid && beat_first;
      group_last <= take_single;
      group_single <= take_single;
    end
  end

  assign group_slot = slot;
  assign group_epoch = epoch;

endmodule
