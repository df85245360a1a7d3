module reg_file #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_request,
  input  logic             ring_write,
  input  logic [7:0]       ring_address,
  input  logic [7:0]       ring_write_data,
  output logic             core_acknowledge,
  output logic             core_ready,
  output logic [7:0]       core_read_data,
  output logic             flush,
  output logic [LANES-1:0] lane_enable,
  input  logic             error_length,
  input  logic             error_size,
  input  logic             error_header,
  input  logic             error_truncated,
  input  logic             error_marker,
  input  logic             precinct_dropped,
  input  logic             front_busy,
  input  logic             back_busy
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_LANE_ENABLE = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_DROPS = 8'h04;
  localparam logic [7:0] ADDRESS_LANE_ENABLE_UPPER = 8'h05;
  localparam int UPPER_LANES = LANES > 8 ? LANES - 8 : 1;

  logic       request_sync;
  logic [1:0] settle;
  logic       armed;
  logic       access;
  logic       write_access;

  logic [4:0] error_event;
  logic       dropped_event;
  logic       busy;
  logic [4:0] status_sticky;
  logic [7:0] lane_enable_register;
  logic [7:0] lane_enable_upper;
  logic [7:0] drops;

  logic       control_write;
  logic       lane_enable_write;
  logic       lane_enable_upper_write;
  logic       drops_write;
  logic [7:0] read_value;

  // kept for the B0 stepping
  (* keep *) logic status_write;
  (* keep *) logic status_read_select;
  (* keep *) logic write_data_bit7;
  (* keep *) logic read_data_bit7;

  // ring request
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_request),
    .q     (request_sync)
  );

  // the synchronizer reads 0 for two cycles after a reset whatever the request is, so arming waits until both of
  // its stages hold real samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (settle[1] && !request_sync) begin
      armed <= 1'b1;
    end
  end

  assign core_ready = armed;

  // one access a request rise
  assign access = armed && request_sync && !core_acknowledge;
  assign write_access = access && ring_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_acknowledge <= 1'b0;
    end else if (access) begin
      core_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      core_acknowledge <= 1'b0;
    end
  end

  // events from the front end and dispatch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_event <= 5'b00000;
      dropped_event <= 1'b0;
      busy <= 1'b0;
    end else begin
      error_event <= {error_marker, error_truncated, error_header, error_size, error_length};
      dropped_event <= precinct_dropped;
      busy <= front_busy || back_busy;
    end
  end

  // write strobes
  assign control_write = write_access && ring_address == ADDRESS_CONTROL;
  assign lane_enable_write = write_access && ring_address == ADDRESS_LANE_ENABLE;
  assign lane_enable_upper_write = write_access && ring_address == ADDRESS_LANE_ENABLE_UPPER;
  assign status_write = write_access && ring_address == ADDRESS_STATUS;
  assign drops_write = write_access && ring_address == ADDRESS_DROPS;
  assign write_data_bit7 = write_access && ring_write_data[7];

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= control_write && ring_write_data[0];
    end
  end

  // LANE_ENABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable_register <= 8'hff;
    end else if (lane_enable_write) begin
      lane_enable_register <= {write_data_bit7, ring_write_data[6:0]};
    end
  end

  // LANE_ENABLE_UPPER, for lanes 8 and up
  if (LANES > 8) begin : gen_upper
    logic [UPPER_LANES-1:0] upper_register;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        upper_register <= '1;
      end else if (lane_enable_upper_write) begin
        upper_register <= ring_write_data[UPPER_LANES-1:0];
      end
    end

    assign lane_enable_upper = 8'(upper_register);
  end else begin : gen_no_upper
    assign lane_enable_upper = 8'h00;
  end

  always_comb begin
    lane_enable = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enable[lane] = lane < 8 ? lane_enable_register[lane % 8] : lane_enable_upper[(lane - 8) % 8];
    end
  end

  // STATUS: a set in the cycle of a write of one wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= 5'b00000;
    end else if (status_write) begin
      status_sticky <= (status_sticky & ~ring_write_data[4:0]) | error_event;
    end else begin
      status_sticky <= status_sticky | error_event;
    end
  end

  // DROPS: a write wins over a drop in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= 8'h00;
    end else if (drops_write) begin
      drops <= 8'h00;
    end else if (dropped_event && drops != 8'hff) begin
      drops <= drops + 8'd1;
    end
  end

  // read data
  assign status_read_select = ring_address == ADDRESS_STATUS;

  always_comb begin
    unique case (ring_address)
      ADDRESS_ID: read_value = xsfe_pkg::BLOCK_ID;
      ADDRESS_LANE_ENABLE: read_value = lane_enable_register;
      ADDRESS_DROPS: read_value = drops;
      ADDRESS_LANE_ENABLE_UPPER: read_value = lane_enable_upper;
      default: read_value = 8'h00;
    endcase
    if (status_read_select) begin
      read_value = {1'b0, busy, 1'b0, status_sticky};
    end
  end

  assign read_data_bit7 = read_value[7];

  // no reset: the ring may still sample it for an access acknowledged just before a core reset
  always_ff @(posedge clk) begin
    if (access) begin
      core_read_data <= {read_data_bit7, read_value[6:0]};
    end
  end

endmodule
