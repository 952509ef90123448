module axi_slave (
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic core_side_up,
  input  logic test_mode,
  input  logic scan_en,

  input  logic [15:0] s_axi_awaddr,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,

  output logic axi_side_up,
  output logic request,
  output logic request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0] request_strobe,
  input  logic acknowledge,
  input  logic [31:0] acknowledge_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    WAIT_ACK,
    RESPOND
  } state_t;

  // own reset, and its late copy for the handshake registers
  logic local_rst_n;
  logic [3:0] delay_chain;
  logic handshake_rst_n;

  reset_sync u_reset_sync (
    .clk(axi_clk),
    .rst_in_n(axi_rst_n),
    .test_mode(test_mode),
    .rst_out_n(local_rst_n)
  );

  // core reset seen from this side
  logic core_up;

  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk(axi_clk),
    .rst_n(local_rst_n),
    .d(core_side_up),
    .q(core_up)
  );

  logic local_up;

  always_ff @(posedge axi_clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      local_up <= 1'b0;
    end else begin
      local_up <= 1'b1;
    end
  end

  // the chain has no reset of its own, so the handshake registers clear four axi_clk cycles
  // after axi_rst_n falls, when the core side has already stopped looking at them
  always_ff @(posedge axi_clk) begin
    delay_chain <= {delay_chain[2:0], local_up};
  end

  assign handshake_rst_n = test_mode ? axi_rst_n : delay_chain[3];
  assign axi_side_up = local_up;

  // channel handshakes
  state_t state;
  logic address_ready;
  logic data_ready;
  logic read_ready;
  logic write_valid;
  logic read_valid;
  logic [1:0] response;
  logic write_fire;
  logic read_fire;
  logic write_done;
  logic read_done;
  logic peer_busy;

  assign s_axi_awready = address_ready & core_up;
  assign s_axi_wready = data_ready & core_up;
  assign s_axi_arready = read_ready & core_up;
  assign s_axi_bvalid = write_valid & local_up;
  assign s_axi_rvalid = read_valid & local_up;
  assign s_axi_bresp = response;
  assign s_axi_rresp = response;

  assign write_fire = s_axi_awvalid & s_axi_wvalid & s_axi_awready;
  assign read_fire = s_axi_arvalid & s_axi_arready;
  assign write_done = s_axi_bvalid & s_axi_bready;
  assign read_done = s_axi_rvalid & s_axi_rready;
  assign peer_busy = acknowledge & core_up;

  always_ff @(posedge axi_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      state <= IDLE;
      address_ready <= 1'b0;
      data_ready <= 1'b0;
      read_ready <= 1'b0;
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      response <= RESP_OKAY;
      request <= 1'b0;
      request_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (core_up && !peer_busy && s_axi_awvalid && s_axi_wvalid) begin
            address_ready <= 1'b1;
            data_ready <= 1'b1;
            state <= ACCEPT_WRITE;
          end else if (core_up && !peer_busy && s_axi_arvalid) begin
            read_ready <= 1'b1;
            state <= ACCEPT_READ;
          end
        end

        ACCEPT_WRITE: begin
          address_ready <= 1'b0;
          data_ready <= 1'b0;
          if (write_fire) begin
            request <= 1'b1;
            request_write <= 1'b1;
            state <= WAIT_ACK;
          end else begin
            state <= IDLE;
          end
        end

        ACCEPT_READ: begin
          read_ready <= 1'b0;
          if (read_fire) begin
            request <= 1'b1;
            request_write <= 1'b0;
            state <= WAIT_ACK;
          end else begin
            state <= IDLE;
          end
        end

        WAIT_ACK: begin
          // a core reset ends the transaction here, before or instead of its access
          if (!core_up) begin
            request <= 1'b0;
            response <= RESP_SLVERR;
            write_valid <= request_write;
            read_valid <= ~request_write;
            state <= RESPOND;
          end else if (acknowledge) begin
            request <= 1'b0;
            response <= RESP_OKAY;
            write_valid <= request_write;
            read_valid <= ~request_write;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (write_done || read_done) begin
            write_valid <= 1'b0;
            read_valid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request payload, held while request is high
  logic payload_clk;

  clock_gate u_payload_gate (
    .clk(axi_clk),
    .enable(write_fire | read_fire),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (write_fire) begin
      request_address <= s_axi_awaddr;
      request_data <= s_axi_wdata;
      request_strobe <= s_axi_wstrb;
    end else begin
      request_address <= s_axi_araddr;
      request_data <= '0;
      request_strobe <= '0;
    end
  end

  // read data, captured with the acknowledge
  logic read_data_load;
  logic read_data_clk;

  assign read_data_load = (state == WAIT_ACK) & ~request_write & (acknowledge | ~core_up);

  clock_gate u_read_data_gate (
    .clk(axi_clk),
    .enable(read_data_load),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      s_axi_rdata <= '0;
    end else if (core_up) begin
      s_axi_rdata <= acknowledge_data;
    end else begin
      s_axi_rdata <= '0;
    end
  end

endmodule
