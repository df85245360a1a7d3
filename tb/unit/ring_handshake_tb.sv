`timescale 1ns / 1ps

module ring_handshake_tb;

  localparam logic [7:0] DONE = 8'h80;
  localparam logic [7:0] ERROR = 8'h81;
  localparam logic [7:0] ACCEPTED = 8'h82;
  localparam logic [7:0] BUSY = 8'h83;
  localparam logic [7:0] READ = 8'h01;
  localparam logic [7:0] WRITE = 8'h41;

  logic       clk_core = 1'b0;
  logic       clk_ring = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_ring_n = 1'b0;
  logic       core_rst_n;
  logic       ring_rst_n;

  logic [7:0] ring_in_data = 8'h00;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic       ring_out_valid;
  logic       ring_request;
  logic       ring_write;
  logic [7:0] ring_address;
  logic [7:0] ring_write_data;
  logic       core_acknowledge;
  logic       core_ready;
  logic [7:0] core_read_data;
  logic       flush;
  logic [7:0] lane_enable;
  logic       error_length = 1'b0;
  logic       error_size = 1'b0;
  logic       error_header = 1'b0;
  logic       error_truncated = 1'b0;
  logic       error_marker = 1'b0;
  logic       precinct_dropped = 1'b0;
  logic       front_busy = 1'b0;
  logic       back_busy = 1'b0;

  int         failures = 0;
  int         flush_pulses = 0;
  int         core_accesses = 0;
  logic       request_consumed = 1'b0;
  logic [7:0] out_bytes[$];

  logic       core_clock_run = 1'b1;

  always #3.225 clk_core = core_clock_run ? ~clk_core : clk_core;

  initial begin
    #7.3;
    forever #20 clk_ring = ~clk_ring;
  end

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .scan_mode (1'b0),
    .rst_out_n (ring_rst_n)
  );

  ring_node u_ring (
    .clk              (clk_ring),
    .rst_n            (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_write_data  (ring_write_data),
    .core_acknowledge (core_acknowledge),
    .core_ready       (core_ready),
    .core_read_data   (core_read_data)
  );

  reg_file #(
    .LANES (8)
  ) u_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_write_data  (ring_write_data),
    .core_acknowledge (core_acknowledge),
    .core_ready       (core_ready),
    .core_read_data   (core_read_data),
    .flush            (flush),
    .lane_enable      (lane_enable),
    .error_length     (error_length),
    .error_size       (error_size),
    .error_header     (error_header),
    .error_truncated  (error_truncated),
    .error_marker     (error_marker),
    .precinct_dropped (precinct_dropped),
    .front_busy       (front_busy),
    .back_busy        (back_busy)
  );

  // monitors
  always @(posedge clk_ring) begin
    if (ring_out_valid) begin
      out_bytes.push_back(ring_out_data);
    end
  end

  always @(posedge clk_core) begin
    if (flush) begin
      flush_pulses++;
    end
  end

  // every request rise is performed at most once, and a request that was high through a core reset never is
  always @(posedge clk_core) begin
    if (u_regs.access) begin
      core_accesses++;
      if (request_consumed) begin
        fail("core performed a request that was already performed or that lived through a core reset");
      end
      request_consumed <= 1'b1;
    end
  end

  always @(posedge ring_request) begin
    request_consumed <= !core_rst_n;
  end

  always @(negedge core_rst_n) begin
    if (ring_request) begin
      request_consumed <= 1'b1;
    end
  end

  always @(posedge clk_ring) begin
    if (!ring_rst_n && ring_out_valid) begin
      fail("ring_out_valid high during a ring reset");
    end
  end

  initial begin
    #2000000;
    $display("ring_handshake_tb: watchdog expired");
    $display("FAIL");
    $finish;
  end

  function automatic void fail(input string message);
    failures++;
    $display("%0.1f ns: error: %s", $realtime, message);
  endfunction

  task automatic expect_byte(input string what, input logic [7:0] seen, input logic [7:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s: got 0x%02h, expected 0x%02h", what, seen, wanted));
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk_ring);
      #1;
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
  endtask

  // sends bytes on consecutive cycles and returns what came out for them
  task automatic send_bytes(input logic [7:0] bytes[$], output logic [7:0] returned[$], input bit now = 1'b0);
    out_bytes.delete();
    foreach (bytes[i]) begin
      if (i > 0 || !now) begin
        @(posedge clk_ring);
      end
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    ring_idle(2);
    returned = out_bytes;
  endtask

  task automatic expect_forwarded(input string what, input logic [7:0] bytes[$]);
    logic [7:0] returned[$];
    send_bytes(bytes, returned);
    if (returned.size() != bytes.size()) begin
      fail($sformatf("%s: %0d bytes out for %0d in", what, returned.size(), bytes.size()));
    end else begin
      foreach (bytes[i]) begin
        expect_byte(what, returned[i], bytes[i]);
      end
    end
  endtask

  task automatic frame(input logic [7:0] command, input logic [7:0] address, input logic [7:0] data,
                       output logic [7:0] status, output logic [7:0] read_data);
    logic [7:0] returned[$];
    send_bytes('{command, address, data, 8'h00}, returned);
    if (returned.size() != 4) begin
      fail($sformatf("frame returned %0d bytes", returned.size()));
      status = 8'hxx;
      read_data = 8'hxx;
    end else begin
      if (returned[0] !== command || returned[1] !== address) begin
        fail("bytes 0 and 1 were not forwarded unchanged");
      end
      status = returned[3];
      read_data = returned[2];
    end
  endtask

  task automatic access(input logic [7:0] command, input logic [7:0] address, input logic [7:0] data,
                        output logic [7:0] status, output logic [7:0] read_data);
    int polls;
    frame(command, address, data, status, read_data);
    polls = 0;
    while (status == ACCEPTED && polls < 40) begin
      ring_idle(1);
      frame(command, address, data, status, read_data);
      polls++;
    end
    if (status == ACCEPTED) begin
      fail($sformatf("access to 0x%02h still ACCEPTED after %0d polls", address, polls));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [7:0] value);
    logic [7:0] status;
    access(READ, address, 8'h00, status, value);
    expect_byte($sformatf("status of a read of 0x%02h", address), status, DONE);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] status;
    logic [7:0] ignored;
    access(WRITE, address, value, status, ignored);
    expect_byte($sformatf("status of a write of 0x%02h", address), status, DONE);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [7:0] wanted);
    logic [7:0] value;
    read_register(address, value);
    expect_byte($sformatf("register 0x%02h", address), value, wanted);
  endtask

  task automatic wait_core_ready();
    int cycles;
    cycles = 0;
    while (!u_ring.ready_sync && cycles < 100) begin
      @(posedge clk_ring);
      cycles++;
    end
    if (!u_ring.ready_sync) begin
      fail("core ready never reached the ring side");
    end
  endtask

  // a frame whose answer is ERROR, used to clear the node after a ring reset
  task automatic take_reset_error();
    logic [7:0] status;
    logic [7:0] ignored;
    frame(READ, 8'h00, 8'h00, status, ignored);
    expect_byte("first frame after a ring reset", status, ERROR);
  endtask

  task automatic pulse_error(input int bit_index);
    @(posedge clk_core);
    #0.5;
    case (bit_index)
      0: error_length = 1'b1;
      1: error_size = 1'b1;
      2: error_header = 1'b1;
      3: error_truncated = 1'b1;
      default: error_marker = 1'b1;
    endcase
    @(posedge clk_core);
    #0.5;
    {error_marker, error_truncated, error_header, error_size, error_length} = 5'b00000;
  endtask

  task automatic pulse_dropped(input int count);
    repeat (count) begin
      @(posedge clk_core);
      #0.5;
      precinct_dropped = 1'b1;
      @(posedge clk_core);
      #0.5;
      precinct_dropped = 1'b0;
    end
  endtask

  // raises an error pulse so that its registered copy meets the access cycle of a STATUS write
  task automatic error_at_access(input logic [4:0] errors);
    while (!(u_regs.armed && !u_regs.request_sync && u_regs.u_request_sync.stage1 && !core_acknowledge)) begin
      @(posedge clk_core);
      #0.5;
    end
    {error_marker, error_truncated, error_header, error_size, error_length} = errors;
    @(posedge clk_core);
    #0.5;
    {error_marker, error_truncated, error_header, error_size, error_length} = 5'b00000;
  endtask

  task automatic dropped_at_access();
    while (!(u_regs.armed && !u_regs.request_sync && u_regs.u_request_sync.stage1 && !core_acknowledge)) begin
      @(posedge clk_core);
      #0.5;
    end
    precinct_dropped = 1'b1;
    @(posedge clk_core);
    #0.5;
    precinct_dropped = 1'b0;
  endtask

  // register access through the ring
  task automatic test_registers();
    int pulses;
    $display("registers");
    check_register(8'h00, 8'h58);
    check_register(8'h02, 8'hff);
    check_register(8'h03, 8'h00);
    check_register(8'h04, 8'h00);
    write_register(8'h02, 8'h5a);
    check_register(8'h02, 8'h5a);
    if (lane_enable !== 8'h5a) begin
      fail("lane_enable does not follow LANE_ENABLE");
    end
    write_register(8'h02, 8'ha5);
    check_register(8'h02, 8'ha5);
    write_register(8'h00, 8'h12);
    check_register(8'h00, 8'h58);
    write_register(8'h10, 8'h33);
    check_register(8'h10, 8'h00);
    check_register(8'hff, 8'h00);
    check_register(8'h05, 8'h00);
    pulses = flush_pulses;
    write_register(8'h01, 8'h00);
    check_register(8'h01, 8'h00);
    if (flush_pulses != pulses) begin
      fail("a CONTROL write of 0 flushed");
    end
    write_register(8'h01, 8'h01);
    ring_idle(2);
    if (flush_pulses != pulses + 1) begin
      fail($sformatf("a CONTROL write of 1 gave %0d flush cycles", flush_pulses - pulses));
    end
    write_register(8'h02, 8'hff);
  endtask

  task automatic test_status();
    $display("status");
    for (int i = 0; i < 5; i++) begin
      pulse_error(i);
      check_register(8'h03, 8'(1 << i));
      write_register(8'h03, 8'h00);
      check_register(8'h03, 8'(1 << i));
      write_register(8'h03, 8'(~(1 << i)));
      check_register(8'h03, 8'(1 << i));
      write_register(8'h03, 8'(1 << i));
      check_register(8'h03, 8'h00);
    end
    front_busy = 1'b1;
    check_register(8'h03, 8'h40);
    front_busy = 1'b0;
    back_busy = 1'b1;
    check_register(8'h03, 8'h40);
    back_busy = 1'b0;
    check_register(8'h03, 8'h00);
    write_register(8'h03, 8'hff);
    check_register(8'h03, 8'h00);

    // a set in the cycle of a write of one wins
    pulse_error(0);
    pulse_error(2);
    check_register(8'h03, 8'h05);
    fork
      write_register(8'h03, 8'h1f);
      error_at_access(5'b00101);
    join
    check_register(8'h03, 8'h05);
    fork
      write_register(8'h03, 8'h01);
      error_at_access(5'b00100);
    join
    check_register(8'h03, 8'h04);
    fork
      write_register(8'h03, 8'h04);
      error_at_access(5'b00010);
    join
    check_register(8'h03, 8'h02);
    write_register(8'h03, 8'h1f);
    check_register(8'h03, 8'h00);
  endtask

  task automatic test_drops();
    $display("drops");
    pulse_dropped(3);
    check_register(8'h04, 8'h03);
    write_register(8'h04, 8'h77);
    check_register(8'h04, 8'h00);
    pulse_dropped(300);
    check_register(8'h04, 8'hff);
    pulse_dropped(1);
    check_register(8'h04, 8'hff);
    write_register(8'h04, 8'h00);
    check_register(8'h04, 8'h00);
    pulse_dropped(5);
    fork
      write_register(8'h04, 8'h00);
      dropped_at_access();
    join
    check_register(8'h04, 8'h00);
  endtask

  // frames that are not this node's
  task automatic test_forwarding();
    logic [7:0] returned[$];
    logic [7:0] status;
    logic [7:0] value;
    $display("forwarding");
    expect_forwarded("frame to another node", '{8'h02, 8'h02, 8'h00, 8'h00});
    expect_forwarded("frame with command 2", '{8'h81, 8'h02, 8'h00, 8'h00});
    expect_forwarded("frame with command 3", '{8'hc1, 8'h02, 8'h11, 8'h00});
    check_register(8'h02, 8'hff);

    // cut frames pass as they came and are not acted on
    expect_forwarded("cut frame of two bytes", '{WRITE, 8'h02});
    expect_forwarded("cut frame of three bytes", '{WRITE, 8'h02, 8'h0f});
    ring_idle(10);
    check_register(8'h02, 8'hff);

    // frames back to back: the fifth byte starts the next frame
    send_bytes('{READ, 8'h00, 8'h00, 8'h00, READ, 8'h00, 8'h00, 8'h00, READ, 8'h00, 8'h00, 8'h00,
                 READ, 8'h00, 8'h00, 8'h00}, returned);
    if (returned.size() != 16) begin
      fail("frames back to back lost bytes");
    end else begin
      expect_byte("first of four frames", returned[3], ACCEPTED);
      if (returned[7] != ACCEPTED && returned[7] != DONE) begin
        fail($sformatf("second of four frames answered 0x%02h", returned[7]));
      end
      if (returned[7] == DONE) begin
        expect_byte("read data of a back-to-back poll", returned[6], 8'h58);
      end
      if (returned[11] == DONE) begin
        expect_byte("read data of a back-to-back poll", returned[10], 8'h58);
        expect_byte("frame after DONE", returned[15], ACCEPTED);
      end else if (returned[7] == DONE) begin
        expect_byte("frame after DONE", returned[11], ACCEPTED);
      end else begin
        fail("no DONE within three back-to-back frames");
      end
    end
    access(READ, 8'h00, 8'h00, status, value);
    expect_byte("poll after back-to-back frames", status, DONE);
  endtask

  // a second access while one is outstanding or unreported
  task automatic test_busy();
    logic [7:0] status;
    logic [7:0] value;
    $display("busy");
    frame(WRITE, 8'h02, 8'h3c, status, value);
    expect_byte("first frame of a write", status, ACCEPTED);
    frame(WRITE, 8'h04, 8'h00, status, value);
    expect_byte("write to another register while one is outstanding", status, BUSY);
    frame(READ, 8'h02, 8'h00, status, value);
    expect_byte("read of the same register while a write is outstanding", status, BUSY);
    frame(WRITE, 8'h02, 8'h3c, status, value);
    expect_byte("poll of the write", status, DONE);
    frame(WRITE, 8'h02, 8'h3c, status, value);
    expect_byte("the same frame after DONE starts a new access", status, ACCEPTED);
    access(WRITE, 8'h02, 8'h3c, status, value);
    expect_byte("poll of the second write", status, DONE);
    check_register(8'h02, 8'h3c);
    write_register(8'h02, 8'hff);
  endtask

  // long core reset: accesses answered ERROR, frames forwarded
  task automatic test_core_reset();
    logic [7:0] status;
    logic [7:0] value;
    logic [7:0] returned[$];
    $display("core reset");
    write_register(8'h02, 8'h0f);
    pulse_error(3);
    pulse_dropped(2);
    ring_idle(1);
    rst_core_n = 1'b0;
    ring_idle(4);
    frame(WRITE, 8'h02, 8'h81, status, value);
    expect_byte("write during a core reset", status, ERROR);
    frame(READ, 8'h00, 8'h00, status, value);
    expect_byte("read during a core reset", status, ERROR);
    expect_forwarded("frame to another node during a core reset", '{8'h05, 8'h02, 8'h77, 8'h00});
    if (lane_enable !== 8'hff || flush !== 1'b0 || core_ready !== 1'b0 || core_acknowledge !== 1'b0) begin
      fail("core outputs not at reset values during a core reset");
    end
    rst_core_n = 1'b1;
    wait_core_ready();
    check_register(8'h02, 8'hff);
    check_register(8'h03, 8'h00);
    check_register(8'h04, 8'h00);
  endtask

  // core reset at many points of an access: never a hang, never a stale access, never DONE for a dropped one
  task automatic test_short_core_reset(input real width, input int offsets);
    logic [7:0] status;
    logic [7:0] value;
    int         accesses_before;
    int         done_count;
    int         error_count;
    done_count = 0;
    error_count = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      accesses_before = core_accesses;
      fork
        begin
          @(posedge ring_request);
          #(2.3 * offset);
          rst_core_n = 1'b0;
          #(width);
          rst_core_n = 1'b1;
        end
        begin
          access(WRITE, 8'h02, 8'(offset), status, value);
        end
      join
      if (status == DONE) begin
        done_count++;
        if (core_accesses == accesses_before) begin
          fail($sformatf("offset %0d: DONE for an access that the core did not perform", offset));
        end
      end else if (status == ERROR) begin
        error_count++;
      end else begin
        fail($sformatf("offset %0d: core reset access ended with 0x%02h", offset, status));
      end
      wait_core_ready();
      check_register(8'h02, 8'hff);
      write_register(8'h02, 8'h42);
      check_register(8'h02, 8'h42);
      write_register(8'h02, 8'hff);
    end
    $display("core reset of %0.1f ns across an access: %0d DONE, %0d ERROR", width, done_count, error_count);
  endtask

  // ring reset at many points of an access
  task automatic test_ring_reset();
    logic [7:0] status;
    logic [7:0] value;
    logic [7:0] returned[$];
    int         busy_frames;
    int         accesses_before;
    $display("ring reset across an access");
    for (int offset = 0; offset < 24; offset++) begin
      write_register(8'h02, 8'hff);
      accesses_before = core_accesses;
      frame(WRITE, 8'h02, 8'(offset + 1), status, value);
      expect_byte("first frame of a write before a ring reset", status, ACCEPTED);
      #(3.1 * offset);
      rst_ring_n = 1'b0;
      #(45 + offset);
      rst_ring_n = 1'b1;
      @(posedge ring_rst_n);
      take_reset_error();
      busy_frames = 0;
      frame(READ, 8'h02, 8'h00, status, value);
      while (status == BUSY && busy_frames < 10) begin
        frame(READ, 8'h02, 8'h00, status, value);
        busy_frames++;
      end
      while (status == ACCEPTED) begin
        frame(READ, 8'h02, 8'h00, status, value);
      end
      expect_byte("read after a ring reset", status, DONE);
      if (value != 8'hff && value != 8'(offset + 1)) begin
        fail($sformatf("offset %0d: LANE_ENABLE 0x%02h after a ring reset", offset, value));
      end
      if ((value == 8'(offset + 1)) != (core_accesses == accesses_before + 2)) begin
        fail($sformatf("offset %0d: LANE_ENABLE 0x%02h after %0d core accesses", offset, value,
                       core_accesses - accesses_before));
      end
    end

    // a half-received frame is dropped
    write_register(8'h02, 8'hff);
    out_bytes.delete();
    @(posedge clk_ring);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = WRITE;
    @(posedge clk_ring);
    #1;
    ring_in_data = 8'h02;
    rst_ring_n = 1'b0;
    @(posedge clk_ring);
    #1;
    ring_in_data = 8'h00;
    @(posedge clk_ring);
    #1;
    ring_in_data = 8'h00;
    @(posedge clk_ring);
    #1;
    ring_in_valid = 1'b0;
    rst_ring_n = 1'b1;
    @(posedge ring_rst_n);
    take_reset_error();
    check_register(8'h02, 8'hff);

    // decoding side untouched
    write_register(8'h02, 8'h99);
    pulse_error(4);
    rst_ring_n = 1'b0;
    #200;
    if (lane_enable !== 8'h99) begin
      fail("a ring reset changed LANE_ENABLE");
    end
    rst_ring_n = 1'b1;
    @(posedge ring_rst_n);
    take_reset_error();
    check_register(8'h02, 8'h99);
    check_register(8'h03, 8'h10);
    write_register(8'h03, 8'h10);
    write_register(8'h02, 8'hff);
  endtask

  // the old acknowledge holds off a new access after a ring reset; the core clock is held so that it stays high
  task automatic test_acknowledge_holdoff();
    logic [7:0] status;
    logic [7:0] value;
    $display("new access waits for the old acknowledge");
    write_register(8'h02, 8'hff);
    fork
      begin
        @(posedge core_acknowledge);
        #1;
        core_clock_run = 1'b0;
      end
      frame(WRITE, 8'h02, 8'h66, status, value);
    join
    expect_byte("first frame of a write", status, ACCEPTED);
    rst_ring_n = 1'b0;
    #100;
    rst_ring_n = 1'b1;
    @(posedge ring_rst_n);
    take_reset_error();
    frame(READ, 8'h02, 8'h00, status, value);
    expect_byte("new access while the old acknowledge is high", status, BUSY);
    frame(READ, 8'h02, 8'h00, status, value);
    expect_byte("new access while the old acknowledge is high", status, BUSY);
    core_clock_run = 1'b1;
    ring_idle(3);
    access(READ, 8'h02, 8'h00, status, value);
    expect_byte("new access after the old acknowledge fell", status, DONE);
    expect_byte("write performed before the ring reset", value, 8'h66);
    write_register(8'h02, 8'hff);
  endtask

  // the first ring cycle after each reset
  task automatic test_first_cycle();
    logic [7:0] status;
    logic [7:0] value;
    logic [7:0] returned[$];
    $display("access in the first cycle after each reset");
    rst_ring_n = 1'b0;
    #100;
    rst_ring_n = 1'b1;
    @(posedge ring_rst_n);
    send_bytes('{WRITE, 8'h02, 8'h11, 8'h00}, returned, 1'b1);
    if (returned.size() != 4) begin
      fail($sformatf("first frame after ring reset returned %0d bytes", returned.size()));
    end else begin
      expect_byte("frame in the first cycle after a ring reset", returned[3], ERROR);
    end
    access(WRITE, 8'h02, 8'h11, status, value);
    expect_byte("second frame after a ring reset", status, DONE);
    check_register(8'h02, 8'h11);

    for (int offset = 0; offset < 12; offset++) begin
      rst_core_n = 1'b0;
      #100;
      fork
        begin
          #(3.3 * offset);
          rst_core_n = 1'b1;
        end
        begin
          @(posedge clk_ring);
          access(WRITE, 8'h02, 8'(8'h20 + offset), status, value);
        end
      join
      if (status == DONE) begin
        wait_core_ready();
        check_register(8'h02, 8'(8'h20 + offset));
      end else begin
        expect_byte("write at a core reset release", status, ERROR);
        wait_core_ready();
        check_register(8'h02, 8'hff);
      end
      access(WRITE, 8'h02, 8'h5f, status, value);
      expect_byte("write after a core reset release", status, DONE);
    end
    write_register(8'h02, 8'hff);
  endtask

  initial begin
    $display("ring_handshake_tb");
    #100;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    @(posedge ring_rst_n);
    ring_idle(2);
    begin
      logic [7:0] status;
      logic [7:0] value;
      frame(WRITE, 8'h02, 8'h0f, status, value);
      expect_byte("first frame after power-up", status, ERROR);
    end
    wait_core_ready();
    check_register(8'h02, 8'hff);
    test_registers();
    test_status();
    test_drops();
    test_forwarding();
    test_busy();
    test_core_reset();
    test_short_core_reset(13.0, 40);
    test_short_core_reset(2.0, 40);
    test_short_core_reset(90.0, 10);
    test_ring_reset();
    test_acknowledge_holdoff();
    test_first_cycle();
    ring_idle(4);
    $display("%0d core accesses", core_accesses);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
