module store_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic collect_request,
  input  logic [7:0] collect_address,
  input  logic [63:0] collect_data,

  input  logic update_request,
  input  logic update_write,
  input  logic [1:0] update_halves,
  input  logic [7:0] update_address,
  input  logic [63:0] update_data,
  output logic update_grant,
  output logic update_valid,

  input  logic meas_request,
  input  logic meas_write,
  input  logic [1:0] meas_halves,
  input  logic [7:0] meas_address,
  input  logic [63:0] meas_data,
  output logic meas_grant,
  output logic meas_valid,

  input  logic status_request,
  input  logic [7:0] status_address,
  output logic status_grant,
  output logic status_valid,

  output logic memory_enable,
  output logic memory_write,
  output logic [7:0] memory_address,
  output logic [63:0] memory_data,
  output logic [63:0] memory_mask
);

  localparam logic [1:0] OWNER_UPDATE = 2'd1;
  localparam logic [1:0] OWNER_MEAS = 2'd2;
  localparam logic [1:0] OWNER_STATUS = 2'd3;

  // fixed priority: collector, update sender, measurement unit, status reads
  logic any_request;

  assign update_grant = update_request & ~collect_request;
  assign meas_grant = meas_request & ~collect_request & ~update_request;
  assign status_grant = status_request & ~collect_request & ~update_request & ~meas_request;
  assign any_request = collect_request | update_request | meas_request | status_request;

  logic next_write;
  logic [1:0] next_owner;
  logic [1:0] next_halves;
  logic [7:0] next_address;
  logic [63:0] next_data;

  always_comb begin
    if (collect_request) begin
      next_write = 1'b1;
      next_owner = 2'd0;
      next_halves = {collect_address[2:0] != 3'd4, 1'b1};
      next_address = collect_address;
      next_data = collect_data;
    end else if (update_request) begin
      next_write = update_write;
      next_owner = OWNER_UPDATE;
      next_halves = update_halves;
      next_address = update_address;
      next_data = update_data;
    end else if (meas_request) begin
      next_write = meas_write;
      next_owner = OWNER_MEAS;
      next_halves = meas_halves;
      next_address = meas_address;
      next_data = meas_data;
    end else begin
      next_write = 1'b0;
      next_owner = OWNER_STATUS;
      next_halves = 2'b11;
      next_address = status_address;
      next_data = '0;
    end
  end

  // memory inputs come straight from registers
  logic [1:0] halves;
  logic access_clk;

  clock_gate u_access_gate (
    .clk(clk),
    .enable(any_request),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    memory_address <= next_address;
    memory_data <= next_data;
    halves <= next_halves;
  end

  // a write may leave one half of the word alone (store words 4, 5 and 7)
  assign memory_mask = {{32{halves[1]}}, {32{halves[0]}}};

  // read return: the memory samples one cycle after the grant, the wrapper's output
  // register one cycle later, so read_data is valid three cycles after the grant
  logic issue_read;
  logic [1:0] issue_owner;
  logic [1:0] read_stage;
  logic [1:0] owner_stage1;
  logic [1:0] owner_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      issue_owner <= '0;
      read_stage <= '0;
      owner_stage1 <= '0;
      owner_stage2 <= '0;
    end else begin
      memory_enable <= any_request;
      memory_write <= next_write;
      issue_owner <= next_owner;
      read_stage <= {read_stage[0], issue_read};
      owner_stage1 <= issue_owner;
      owner_stage2 <= owner_stage1;
    end
  end

  assign issue_read = memory_enable & ~memory_write;
  assign update_valid = read_stage[1] & (owner_stage2 == OWNER_UPDATE);
  assign meas_valid = read_stage[1] & (owner_stage2 == OWNER_MEAS);
  assign status_valid = read_stage[1] & (owner_stage2 == OWNER_STATUS);

endmodule
