module reg_file (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // handshake from the AXI side
  input  logic axi_side_up,
  output logic core_side_up,
  input  logic request,
  input  logic request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  input  logic [3:0] request_strobe,
  output logic acknowledge,
  output logic [31:0] acknowledge_data,

  // control
  output logic afe_en,
  output logic capture_en,
  output logic [15:0] kc1,
  output logic [15:0] kc2,
  output logic [15:0] kk1,
  output logic [15:0] kk2,
  output logic [15:0] delay_scale,
  output logic [15:0] group_delay,
  output logic [3:0] sc_ratio,

  // software requests to the update sender
  output logic command_push,
  output logic [4:0] command_channel,
  output logic command_start,
  output logic [31:0] command_carrier_rate,
  output logic [31:0] command_code_rate,
  output logic [31:0] command_phase_fraction,
  output logic [11:0] command_phase_chip,
  output logic [11:0] command_length,
  input  logic command_full,
  output logic code_push,
  output logic [10:0] code_address,
  output logic [63:0] code_data,
  input  logic code_full,

  // status
  input  logic [31:0] chunk_count,
  input  logic [31:0] epoch_tag,
  input  logic [15:0] early_count,
  input  logic [15:0] gap_count,
  input  logic [15:0] perf_chunk_cycles,
  input  logic capture_active,
  input  logic update_busy,
  input  logic meas_busy,
  input  logic [31:0] channel_active,
  input  logic [31:0] channel_fresh,
  output logic early_clear,
  output logic gap_clear,
  output logic perf_clear,

  // interrupt sources
  input  logic early_event,
  input  logic forced_event,
  input  logic drop_event,
  input  logic gap_event,
  input  logic epoch_done_event,
  output logic irq,

  // channel status reads from the measurement store
  output logic status_request,
  output logic [7:0] status_address,
  input  logic status_grant,
  input  logic status_valid,
  input  logic [63:0] store_data
);

  localparam logic [31:0] ID_VALUE = 32'h54524B01;

  // word addresses
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CTRL = 14'h0001;
  localparam logic [13:0] ADDR_STATUS = 14'h0002;
  localparam logic [13:0] ADDR_IRQ_STATUS = 14'h0003;
  localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h0004;
  localparam logic [13:0] ADDR_EARLY_COUNT = 14'h0005;
  localparam logic [13:0] ADDR_DROP_COUNT = 14'h0006;
  localparam logic [13:0] ADDR_GAP_COUNT = 14'h0007;
  localparam logic [13:0] ADDR_CHUNK_COUNT = 14'h0008;
  localparam logic [13:0] ADDR_PERF = 14'h0009;
  localparam logic [13:0] ADDR_EPOCH_TAG = 14'h000A;
  localparam logic [13:0] ADDR_KC1 = 14'h0010;
  localparam logic [13:0] ADDR_KC2 = 14'h0011;
  localparam logic [13:0] ADDR_KK1 = 14'h0012;
  localparam logic [13:0] ADDR_KK2 = 14'h0013;
  localparam logic [13:0] ADDR_DELAY_SCALE = 14'h0014;
  localparam logic [13:0] ADDR_GROUP_DELAY = 14'h0015;
  localparam logic [13:0] ADDR_SC_RATIO = 14'h0016;
  localparam logic [13:0] ADDR_CARR_RATE = 14'h0020;
  localparam logic [13:0] ADDR_CODE_RATE = 14'h0021;
  localparam logic [13:0] ADDR_PHASE_FRAC = 14'h0022;
  localparam logic [13:0] ADDR_PHASE_CHIP = 14'h0023;
  localparam logic [13:0] ADDR_CH_CMD = 14'h0024;
  localparam logic [13:0] ADDR_CH_ACTIVE = 14'h0025;
  localparam logic [13:0] ADDR_CODE_LO = 14'h0028;
  localparam logic [13:0] ADDR_CODE_HI = 14'h0029;
  localparam logic [13:0] ADDR_CODE_ADDR = 14'h002A;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    QUEUE_WAIT,
    STORE_REQUEST,
    STORE_WAIT,
    ACKNOWLEDGE
  } state_t;

  // AXI reset seen from this side
  logic axi_up;

  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_axi_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(axi_side_up),
    .q(axi_up)
  );

  logic core_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // late reset for the handshake registers
  logic [7:0] delay_chain;
  logic handshake_rst_n;

  // the chain has no reset of its own, so acknowledge clears eight clk cycles after the core
  // reset asserts, when the AXI side has already stopped looking at it
  always_ff @(posedge clk) begin
    delay_chain <= {delay_chain[6:0], core_up};
  end

  assign handshake_rst_n = test_mode ? rst_n : delay_chain[7];
  assign core_side_up = core_up;

  // access sequence
  state_t state;
  logic live;
  logic capture;
  logic is_write;
  logic [13:0] word;
  logic [31:0] data;
  logic [3:0] strobe;
  logic [31:0] strobe_mask;

  assign live = axi_up & core_up;
  assign capture = (state == IDLE) & request & live;

  logic payload_clk;

  clock_gate u_payload_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  // the byte offset within a word is ignored
  logic [1:0] unused_offset;

  assign unused_offset = request_address[1:0];

  always_ff @(posedge payload_clk) begin
    is_write <= request_write;
    word <= request_address[15:2];
    data <= request_data;
    strobe <= request_strobe;
  end

  assign strobe_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};

  // address decode
  logic status_word;
  logic [4:0] status_channel;
  logic [1:0] status_field;
  logic command_word;
  logic code_word;

  assign status_word = (word[13:8] == 6'd0) & (word[7] ^ word[6]);
  assign status_channel = {word[7], word[5:2]};
  assign status_field = word[1:0];
  assign command_word = (word == ADDR_CH_CMD);
  assign code_word = (word == ADDR_CODE_ADDR);

  logic queue_ready;
  logic queued_write;
  logic write_now;

  assign queue_ready = command_word ? ~command_full : ~code_full;
  assign queued_write = command_word | code_word;
  assign write_now = live & is_write & (((state == ACCESS) & (~queued_write | queue_ready)) | ((state == QUEUE_WAIT) & queue_ready));

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          if (!live) begin
            state <= IDLE;
          end else if (!is_write && status_word) begin
            state <= STORE_REQUEST;
          end else if (is_write && queued_write && !queue_ready) begin
            state <= QUEUE_WAIT;
          end else begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        // a write that waits for its queue is dropped, not performed, when either side resets
        QUEUE_WAIT: begin
          if (!live) begin
            state <= IDLE;
          end else if (queue_ready) begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        STORE_REQUEST: begin
          if (status_grant) begin
            state <= STORE_WAIT;
          end
        end

        STORE_WAIT: begin
          if (status_valid) begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (!request || !axi_up) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign status_request = (state == STORE_REQUEST);
  assign status_address = {status_channel, (status_field == 2'd1) ? 3'd6 : (status_field == 2'd2) ? 3'd5 : 3'd7};

  // register writes, byte lanes without a strobe keep their value
  logic [31:0] keep;
  logic [31:0] masked;

  assign keep = ~strobe_mask;
  assign masked = data & strobe_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      afe_en <= 1'b0;
      capture_en <= 1'b0;
    end else if (write_now && word == ADDR_CTRL) begin
      afe_en <= (afe_en & keep[0]) | masked[0];
      capture_en <= (capture_en & keep[1]) | masked[1];
    end
  end

  // gains and scales
  logic gain_write;
  logic gain_clk;

  assign gain_write = write_now & (word[13:3] == 11'h002) & (word[2:0] != 3'd7);

  // The gates of registers with reset values stay open while the core is in reset, so that a
  // simulator that applies an asynchronous reset only on its falling edge still loads them.
  clock_gate u_gain_gate (
    .clk(clk),
    .enable(gain_write | ~core_up),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      kc1 <= 16'd256;
      kc2 <= 16'd16;
      kk1 <= 16'd64;
      kk2 <= 16'd4;
      delay_scale <= 16'd768;
      group_delay <= 16'd0;
      sc_ratio <= 4'd1;
    end else begin
      case (word)
        ADDR_KC1: kc1 <= (kc1 & keep[15:0]) | masked[15:0];
        ADDR_KC2: kc2 <= (kc2 & keep[15:0]) | masked[15:0];
        ADDR_KK1: kk1 <= (kk1 & keep[15:0]) | masked[15:0];
        ADDR_KK2: kk2 <= (kk2 & keep[15:0]) | masked[15:0];
        ADDR_DELAY_SCALE: delay_scale <= (delay_scale & keep[15:0]) | masked[15:0];
        ADDR_GROUP_DELAY: group_delay <= (group_delay & keep[15:0]) | masked[15:0];
        ADDR_SC_RATIO: sc_ratio <= (sc_ratio & keep[3:0]) | masked[3:0];
        default: ;
      endcase
    end
  end

  // channel setup staging
  logic staging_write;
  logic staging_clk;
  logic [31:0] carrier_rate;
  logic [31:0] code_rate;
  logic [31:0] phase_fraction;
  logic [11:0] phase_chip;
  logic [11:0] code_length;
  logic [31:0] code_low;
  logic [31:0] code_high;

  assign staging_write = write_now & ((word[13:2] == 12'h008) | (word == ADDR_CODE_LO) | (word == ADDR_CODE_HI));

  clock_gate u_staging_gate (
    .clk(clk),
    .enable(staging_write | ~core_up),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_rate <= '0;
      code_rate <= '0;
      phase_fraction <= '0;
      phase_chip <= '0;
      code_length <= '0;
      code_low <= '0;
      code_high <= '0;
    end else begin
      case (word)
        ADDR_CARR_RATE: carrier_rate <= (carrier_rate & keep) | masked;
        ADDR_CODE_RATE: code_rate <= (code_rate & keep) | masked;
        ADDR_PHASE_FRAC: phase_fraction <= (phase_fraction & keep) | masked;
        ADDR_PHASE_CHIP: begin
          phase_chip <= (phase_chip & keep[11:0]) | masked[11:0];
          code_length <= (code_length & keep[27:16]) | masked[27:16];
        end
        ADDR_CODE_LO: code_low <= (code_low & keep) | masked;
        ADDR_CODE_HI: code_high <= (code_high & keep) | masked;
        default: ;
      endcase
    end
  end

  // requests carry a copy of the staging registers, taken as they are queued
  assign command_push = write_now & command_word;
  assign command_channel = masked[4:0];
  assign command_start = masked[8];
  assign command_carrier_rate = carrier_rate;
  assign command_code_rate = code_rate;
  assign command_phase_fraction = phase_fraction;
  assign command_phase_chip = phase_chip;
  assign command_length = code_length;
  assign code_push = write_now & code_word;
  assign code_address = masked[10:0];
  assign code_data = {code_high, code_low};

  // interrupts
  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic [4:0] irq_events;
  logic [4:0] irq_clear;

  assign irq_events = {epoch_done_event, gap_event, drop_event, forced_event, early_event};
  assign irq_clear = (write_now && word == ADDR_IRQ_STATUS) ? masked[4:0] : 5'd0;

  // an event in the cycle of its clearing write stays set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (write_now && word == ADDR_IRQ_ENABLE) begin
        irq_enable <= (irq_enable & keep[4:0]) | masked[4:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // drop counter and clearing writes
  logic [15:0] drop_count;
  logic drop_clear;

  assign drop_clear = write_now & (word == ADDR_DROP_COUNT);
  assign early_clear = write_now & (word == ADDR_EARLY_COUNT);
  assign gap_clear = write_now & (word == ADDR_GAP_COUNT);
  assign perf_clear = write_now & (word == ADDR_PERF);

  // counts like EARLY_COUNT and GAP_COUNT: it stops at its top value and a clearing write wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_clear) begin
      drop_count <= '0;
    end else if (drop_event && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // read data
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic [31:0] status_register;

  assign status_register = {28'd0, code_full, meas_busy, update_busy, capture_active};

  always_comb begin
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {30'd0, capture_en, afe_en};
      ADDR_STATUS: read_value = status_register;
      ADDR_IRQ_STATUS: read_value = {27'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {27'd0, irq_enable};
      ADDR_EARLY_COUNT: read_value = {16'd0, early_count};
      ADDR_DROP_COUNT: read_value = {16'd0, drop_count};
      ADDR_GAP_COUNT: read_value = {16'd0, gap_count};
      ADDR_CHUNK_COUNT: read_value = chunk_count;
      ADDR_PERF: read_value = {16'd0, perf_chunk_cycles};
      ADDR_EPOCH_TAG: read_value = epoch_tag;
      ADDR_KC1: read_value = {16'd0, kc1};
      ADDR_KC2: read_value = {16'd0, kc2};
      ADDR_KK1: read_value = {16'd0, kk1};
      ADDR_KK2: read_value = {16'd0, kk2};
      ADDR_DELAY_SCALE: read_value = {16'd0, delay_scale};
      ADDR_GROUP_DELAY: read_value = {16'd0, group_delay};
      ADDR_SC_RATIO: read_value = {28'd0, sc_ratio};
      ADDR_CARR_RATE: read_value = carrier_rate;
      ADDR_CODE_RATE: read_value = code_rate;
      ADDR_PHASE_FRAC: read_value = phase_fraction;
      ADDR_PHASE_CHIP: read_value = {4'd0, code_length, 4'd0, phase_chip};
      ADDR_CH_ACTIVE: read_value = channel_active;
      ADDR_CODE_LO: read_value = code_low;
      ADDR_CODE_HI: read_value = code_high;
      default: read_value = '0;
    endcase
  end

  always_comb begin
    case (status_field)
      2'd0: status_value = store_data[63:32];
      2'd1: status_value = {15'd0, channel_fresh[status_channel], store_data[47:32]};
      2'd2: status_value = store_data[63:32];
      default: status_value = store_data[31:0];
    endcase
  end

  logic read_load;
  logic read_clk;

  assign read_load = ((state == ACCESS) & ~is_write & ~status_word) | ((state == STORE_WAIT) & status_valid);

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      acknowledge_data <= '0;
    end else if (state == STORE_WAIT) begin
      acknowledge_data <= status_value;
    end else begin
      acknowledge_data <= read_value;
    end
  end

endmodule
