module bank_crossbar_tb #(
  parameter int LANES = 8
);

  import xsfe_pkg::*;

  localparam int RETURN_LATENCY = 4;
  localparam int EXPECT_DEPTH = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [BANKS-1:0]        bank_write_enable;
  logic [BANKS-1:0][7:0]   bank_write_row;
  logic [BANKS-1:0][31:0]  bank_write_data;
  logic [BANKS-1:0]        bank_read_enable;
  logic [BANKS-1:0][7:0]   bank_read_row;
  logic [BANKS-1:0][31:0]  bank_read_data;
  logic [LANES-1:0]        fetch_request;
  logic [LANES-1:0][3:0]   fetch_bank;
  logic [LANES-1:0][7:0]   fetch_row;
  logic [LANES-1:0][1:0]   fetch_stream;
  logic [LANES-1:0]        fetch_grant;
  logic [LANES-1:0]        fetch_return_valid;
  logic [LANES-1:0][1:0]   fetch_return_stream;
  logic [LANES-1:0][31:0]  fetch_return_data;

  bank_array u_banks (
    .clk               (clk),
    .rst_n             (rst_n),
    .bank_write_enable (bank_write_enable),
    .bank_write_row    (bank_write_row),
    .bank_write_data   (bank_write_data),
    .bank_read_enable  (bank_read_enable),
    .bank_read_row     (bank_read_row),
    .bank_read_data    (bank_read_data)
  );

  bank_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk                 (clk),
    .rst_n               (rst_n),
    .fetch_request       (fetch_request),
    .fetch_bank          (fetch_bank),
    .fetch_row           (fetch_row),
    .fetch_stream        (fetch_stream),
    .fetch_grant         (fetch_grant),
    .fetch_return_valid  (fetch_return_valid),
    .fetch_return_stream (fetch_return_stream),
    .fetch_return_data   (fetch_return_data),
    .bank_write_enable   (bank_write_enable),
    .bank_write_row      (bank_write_row),
    .bank_read_enable    (bank_read_enable),
    .bank_read_row       (bank_read_row),
    .bank_read_data      (bank_read_data)
  );

  function automatic logic [31:0] word_of(int bank, int row, int pass);
    return {4'(bank), 8'(row), 4'(pass), 8'(row * 7 + bank), 8'(bank * 29 + pass * 3)};
  endfunction

  // test state
  int cycle = 0;
  int errors = 0;
  int returns = 0;
  int mode = 0;
  int pass = 0;
  int wait_cycles [LANES];
  int longest_wait = 0;
  logic [31:0] expect_data [LANES][EXPECT_DEPTH];
  logic [1:0]  expect_stream [LANES][EXPECT_DEPTH];
  int          expect_cycle [LANES][EXPECT_DEPTH];
  int          expect_head [LANES];
  int          expect_tail [LANES];

  // lanes: one registered request each, held until granted
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      for (int i = 0; i < LANES; i++) begin
        if (fetch_grant[i] && !fetch_request[i]) begin
          $error("lane %0d granted without a request", i);
          errors++;
        end
        if (fetch_request[i] && !fetch_grant[i]) begin
          wait_cycles[i]++;
          if (wait_cycles[i] > longest_wait) longest_wait = wait_cycles[i];
          if (wait_cycles[i] >= LANES) begin
            $error("lane %0d waited %0d cycles for bank %0d", i, wait_cycles[i], fetch_bank[i]);
            errors++;
          end
        end
        if (fetch_request[i] && fetch_grant[i]) begin
          wait_cycles[i] = 0;
          expect_data[i][expect_tail[i] % EXPECT_DEPTH] = word_of(int'(fetch_bank[i]), int'(fetch_row[i]), pass);
          expect_stream[i][expect_tail[i] % EXPECT_DEPTH] = fetch_stream[i];
          expect_cycle[i][expect_tail[i] % EXPECT_DEPTH] = cycle + RETURN_LATENCY;
          expect_tail[i]++;
        end

        // returns
        if (fetch_return_valid[i]) begin
          if (expect_head[i] == expect_tail[i]) begin
            $error("lane %0d return without a request", i);
            errors++;
          end else begin
            if (expect_cycle[i][expect_head[i] % EXPECT_DEPTH] != cycle) begin
              $error("lane %0d return in cycle %0d, expected %0d", i, cycle, expect_cycle[i][expect_head[i] % EXPECT_DEPTH]);
              errors++;
            end
            if (fetch_return_data[i] !== expect_data[i][expect_head[i] % EXPECT_DEPTH]
                || fetch_return_stream[i] !== expect_stream[i][expect_head[i] % EXPECT_DEPTH]) begin
              $error("lane %0d return %h stream %0d, expected %h stream %0d", i, fetch_return_data[i], fetch_return_stream[i],
                     expect_data[i][expect_head[i] % EXPECT_DEPTH], expect_stream[i][expect_head[i] % EXPECT_DEPTH]);
              errors++;
            end
            expect_head[i]++;
            returns++;
          end
        end else if (expect_head[i] != expect_tail[i] && expect_cycle[i][expect_head[i] % EXPECT_DEPTH] <= cycle) begin
          $error("lane %0d return missing in cycle %0d", i, cycle);
          errors++;
          expect_head[i]++;
        end

        // next request: random banks, or every lane on bank 5 to load one arbiter
        if (!fetch_request[i] || fetch_grant[i]) begin
          if (mode != 0 && ($urandom_range(99) < (mode == 2 ? 95 : 60))) begin
            fetch_request[i] <= 1'b1;
            fetch_bank[i] <= (mode == 2) ? 4'd5 : 4'($urandom_range(BANKS - 1));
            fetch_row[i] <= 8'($urandom_range(255));
            fetch_stream[i] <= 2'($urandom_range(3));
          end else begin
            fetch_request[i] <= 1'b0;
          end
        end
      end

      // bank arbiters grant one lane each at most
      for (int b = 0; b < BANKS; b++) begin
        int granted;
        granted = 0;
        for (int i = 0; i < LANES; i++) begin
          if (fetch_grant[i] && fetch_bank[i] == 4'(b)) granted++;
        end
        if (granted > 1) begin
          $error("bank %0d granted %0d lanes in one cycle", b, granted);
          errors++;
        end
      end
    end
  end

  task automatic fill_banks(int fill_pass);
    for (int row = 0; row < 256; row++) begin
      @(posedge clk);
      for (int b = 0; b < BANKS; b++) begin
        bank_write_enable[b] <= 1'b1;
        bank_write_row[b] <= 8'(row);
        bank_write_data[b] <= word_of(b, row, fill_pass);
      end
    end
    @(posedge clk);
    bank_write_enable <= '0;
    // the last write reaches the macro two edges after its cycle
    repeat (2) @(posedge clk);
  endtask

  task automatic run_mode(int run, int cycles);
    mode <= run;
    repeat (cycles) @(posedge clk);
    mode <= 0;
    while (fetch_request != '0) @(posedge clk);
    repeat (RETURN_LATENCY + 2) @(posedge clk);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    bank_write_enable = '0;
    bank_write_row = '0;
    bank_write_data = '0;
    fetch_request = '0;
    fetch_bank = '0;
    fetch_row = '0;
    fetch_stream = '0;
    for (int i = 0; i < LANES; i++) begin
      wait_cycles[i] = 0;
      expect_head[i] = 0;
      expect_tail[i] = 0;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    fill_banks(0);
    run_mode(1, 2000);
    run_mode(2, 1000);

    // new contents, then random reads again
    pass = 1;
    fill_banks(1);
    run_mode(1, 1000);

    for (int i = 0; i < LANES; i++) begin
      if (expect_head[i] != expect_tail[i]) begin
        $error("lane %0d has %0d returns outstanding", i, expect_tail[i] - expect_head[i]);
        errors++;
      end
    end
    if (returns < 1000) begin
      $error("only %0d returns", returns);
      errors++;
    end
    $display("bank_crossbar_tb lanes %0d returns %0d longest wait %0d cycles", LANES, returns, longest_wait);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
