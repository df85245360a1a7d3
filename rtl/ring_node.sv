module ring_node #(
  parameter logic [5:0] NODE_ADDRESS = xsfe_pkg::NODE_ADDRESS_DEFAULT
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  output logic       ring_request,
  output logic       ring_write,
  output logic [7:0] ring_address,
  output logic [7:0] ring_write_data,
  input  logic       core_acknowledge,
  input  logic       core_ready,
  input  logic [7:0] core_read_data
);

  localparam logic [1:0] ANSWER_DONE = 2'd0;
  localparam logic [1:0] ANSWER_ERROR = 2'd1;
  localparam logic [1:0] ANSWER_ACCEPTED = 2'd2;
  localparam logic [1:0] ANSWER_BUSY = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    PERFORMED,
    FAILED
  } access_state_t;

  access_state_t state;
  logic          after_reset;
  logic [1:0]    byte_index;
  logic          frame_ours;
  logic          frame_same;
  logic          answer_ours;
  logic [1:0]    answer_status;
  logic          answer_start;
  logic          answer_finish;
  logic [7:0]    read_data;
  logic          acknowledge_sync;
  logic          ready_sync;
  logic [1:0]    request_age;
  logic          ready_current;

  logic          byte_valid0;
  logic          byte_valid1;
  logic          byte_valid2;
  logic          byte_valid3;
  logic          ours_now;
  logic [1:0]    status_now;
  logic          start_now;
  logic          finish_now;
  logic          read_answer_now;
  logic [7:0]    out_data_next;

  // core-domain levels
  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_acknowledge),
    .q     (acknowledge_sync)
  );

  sync_2ff u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // frame position
  assign byte_valid0 = ring_in_valid && byte_index == 2'd0;
  assign byte_valid1 = ring_in_valid && byte_index == 2'd1;
  assign byte_valid2 = ring_in_valid && byte_index == 2'd2;
  assign byte_valid3 = ring_in_valid && byte_index == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= 2'd0;
    end else if (!ring_in_valid) begin
      byte_index <= 2'd0;
    end else begin
      byte_index <= byte_index + 2'd1;
    end
  end

  // address and poll match
  assign ours_now = ring_in_data[5:0] == NODE_ADDRESS && !ring_in_data[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ours <= 1'b0;
      frame_same <= 1'b0;
    end else if (byte_valid0) begin
      frame_ours <= ours_now;
      frame_same <= ring_in_data[6] == ring_write;
    end else if (byte_valid1) begin
      frame_same <= frame_same && ring_in_data == ring_address;
    end
  end

  // answer, decided on byte 2 so that bytes 2 and 3 agree
  always_comb begin
    status_now = ANSWER_BUSY;
    start_now = 1'b0;
    finish_now = 1'b0;
    unique case (state)
      IDLE: begin
        if (after_reset) begin
          status_now = ANSWER_ERROR;
          finish_now = 1'b1;
        end else if (acknowledge_sync) begin
          status_now = ANSWER_BUSY;
        end else if (!ready_sync) begin
          status_now = ANSWER_ERROR;
          finish_now = 1'b1;
        end else begin
          status_now = ANSWER_ACCEPTED;
          start_now = 1'b1;
        end
      end
      PENDING: begin
        status_now = frame_same ? ANSWER_ACCEPTED : ANSWER_BUSY;
      end
      PERFORMED: begin
        status_now = frame_same ? ANSWER_DONE : ANSWER_BUSY;
        finish_now = frame_same;
      end
      FAILED: begin
        status_now = frame_same ? ANSWER_ERROR : ANSWER_BUSY;
        finish_now = frame_same;
      end
    endcase
  end

  assign read_answer_now = frame_ours && state == PERFORMED && frame_same && !ring_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_ours <= 1'b0;
      answer_status <= ANSWER_BUSY;
      answer_start <= 1'b0;
      answer_finish <= 1'b0;
    end else if (byte_valid2) begin
      answer_ours <= frame_ours;
      answer_status <= status_now;
      answer_start <= frame_ours && start_now;
      answer_finish <= frame_ours && finish_now;
    end
  end

  // holding registers
  // no reset: they change only while no access is outstanding, and a ring reset must not disturb an access that
  // the core is still sampling
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      if (byte_valid0) begin
        ring_write <= ring_in_data[6];
      end
      if (byte_valid1) begin
        ring_address <= ring_in_data;
      end
      if (byte_valid2) begin
        ring_write_data <= ring_in_data;
      end
    end
  end

  // ready samples that were already in the synchronizer when the request rose may show a short core reset that
  // ended before the core saw the request, and the core then performs the access, so they are not used
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_age <= 2'd0;
    end else if (state != PENDING) begin
      request_age <= 2'd0;
    end else if (!ready_current) begin
      request_age <= request_age + 2'd1;
    end
  end

  assign ready_current = request_age == 2'd2;

  // access state and request, an acknowledge ahead of a low ready level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ring_request <= 1'b0;
      after_reset <= 1'b1;
    end else begin
      if (byte_valid3 && answer_ours) begin
        after_reset <= 1'b0;
      end
      if (byte_valid3 && answer_start) begin
        state <= PENDING;
        ring_request <= 1'b1;
      end else if (byte_valid3 && answer_finish) begin
        state <= IDLE;
      end else if (state == PENDING && acknowledge_sync) begin
        state <= PERFORMED;
        ring_request <= 1'b0;
      end else if (state == PENDING && ready_current && !ready_sync) begin
        state <= FAILED;
        ring_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 8'h00;
    end else if (state == PENDING && acknowledge_sync) begin
      read_data <= core_read_data;
    end
  end

  // forwarding
  always_comb begin
    out_data_next = ring_in_data;
    if (byte_valid2 && read_answer_now) begin
      out_data_next = read_data;
    end
    if (byte_valid3 && answer_ours) begin
      out_data_next = {6'b100000, answer_status};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_data_next;
    end
  end

endmodule
