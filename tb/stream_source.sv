module stream_source #(
  parameter int MAX_BEATS = 32768,
  parameter int MAX_JOBS = 4096
) (
  input  logic        clk,
  input  int unsigned cycle,
  output logic [63:0] cs_tdata,
  output logic [7:0]  cs_tkeep,
  output logic        cs_tvalid,
  output logic        cs_tlast,
  input  logic        cs_tready,
  output int          errors
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BYTES = MAX_BEATS * 8;
  localparam int MAX_GAPS = 64;

  logic [75:0] line [MAX_BEATS];
  int          lines = 0;
  bit          loaded = 0;

  // sending state
  bit          running = 0;
  bit          pause_at_gaps = 0;
  bit          presenting = 0;
  bit          in_gap = 0;
  bit          done = 0;
  int          position = 0;
  int          gap_left = 0;
  int          gaps_reached = 0;
  int          gaps_released = 0;
  int          accepted = 0;
  int unsigned accept_cycle [MAX_BEATS];
  logic [75:0] extra [$];
  bit          extra_presenting = 0;

  // codestream structure from the scan
  logic [7:0]  stream_byte [MAX_BYTES];
  int          byte_beat [MAX_BYTES];
  int          bytes = 0;
  bit          scan_ok = 0;
  string       scan_message = "not scanned";
  int          scanned_jobs = 0;
  int          job_end_beat [MAX_JOBS];
  int          scanned_precincts = 0;
  int          precinct_start_byte [MAX_JOBS];
  int          precinct_end_byte [MAX_JOBS];
  int          gap_count = 0;
  int          gap_cycles [MAX_GAPS];
  int          gap_action [MAX_GAPS];
  logic [7:0]  gap_status [MAX_GAPS];
  int          gap_drops [MAX_GAPS];

  bit          silent = 0;

  initial begin
    errors = 0;
    cs_tvalid = 1'b0;
    cs_tlast = 1'b0;
    cs_tkeep = 8'h00;
    cs_tdata = 64'h0;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 20 && !silent)
      $display("ERROR cycle %0d stream: %s", cycle, text);
  endtask

  function automatic logic [3:0] kind_of(input int index);
    return line[index][75:72];
  endfunction

  task automatic load(input string path);
    for (int i = 0; i < MAX_BEATS; i++)
      line[i] = {4'hE, 72'h0};
    $readmemh(path, line);
    lines = 0;
    loaded = 0;
    for (int i = 0; i < MAX_BEATS; i++) begin
      logic [3:0] kind;
      kind = kind_of(i);
      if (kind == 4'hF) begin
        lines = i + 1;
        loaded = 1;
        break;
      end
      if (kind != 4'h0 && kind != 4'h1 && kind != 4'h8) begin
        report($sformatf("%s line %0d: not a beat, gap or end marker (%h)", path, i + 1, line[i]));
        break;
      end
    end
    if (!loaded)
      report($sformatf("%s: missing, unreadable or without its end marker", path));
    else
      scan();
  endtask

  // codestream scan

  function automatic int field(input int at, input int count);
    int value;
    value = 0;
    for (int i = 0; i < count; i++)
      value = (value << 8) | ((at + i < bytes) ? int'(stream_byte[at + i]) : 0);
    return value;
  endfunction

  function automatic int bits_at(input int at, input int bit_offset, input int count);
    int value;
    value = 0;
    for (int i = 0; i < count; i++) begin
      int position_bits;
      int bit_value;
      position_bits = bit_offset + i;
      bit_value = (field(at + position_bits / 8, 1) >> (7 - position_bits % 8)) & 1;
      value = (value << 1) | bit_value;
    end
    return value;
  endfunction

  function automatic int low_width(input int width, input int levels);
    return (width + (1 << levels) - 1) >> levels;
  endfunction

  function automatic int band_width(input int width, input int levels, input int band);
    if (band == 0)
      return low_width(width, levels);
    if (band < levels)
      return low_width(width, levels - band) - low_width(width, levels - band + 1);
    if (band == levels + 1)
      return low_width(width, 1);
    return width - low_width(width, 1);
  endfunction

  task automatic scan();
    int at;
    int width;
    int height;
    int levels;
    int long_headers;
    int picture_precinct;
    int line_index;
    bytes = 0;
    gap_count = 0;
    for (line_index = 0; line_index < lines; line_index++) begin
      logic [3:0] kind;
      kind = kind_of(line_index);
      if (kind == 4'h8) begin
        if (gap_count < MAX_GAPS) begin
          gap_cycles[gap_count] = int'(line[line_index][15:0]);
          gap_action[gap_count] = int'(line[line_index][23:16]);
          gap_status[gap_count] = line[line_index][31:24];
          gap_drops[gap_count] = int'(line[line_index][39:32]);
          gap_count++;
        end
      end else if (kind == 4'h0 || kind == 4'h1) begin
        for (int k = 0; k < 8; k++)
          if (line[line_index][64 + k] && bytes < MAX_BYTES) begin
            stream_byte[bytes] = line[line_index][8 * k +: 8];
            byte_beat[bytes] = line_index;
            bytes++;
          end
      end
    end

    scan_ok = 1;
    scan_message = "";
    scanned_jobs = 0;
    scanned_precincts = 0;
    width = 0;
    height = 0;
    levels = 0;
    long_headers = 0;
    picture_precinct = 0;
    at = 0;
    while (at < bytes && scan_ok) begin
      int code;
      int length;
      if (field(at, 1) != 8'hFF) begin
        scan_ok = 0;
        scan_message = $sformatf("no marker at byte %0d", at);
        break;
      end
      code = field(at + 1, 1);
      if (code == 8'h10 || code == 8'h11) begin
        at += 2;
      end else begin
        length = field(at + 2, 2);
        if (code == 8'h12) begin
          width = field(at + 4 + 8, 2);
          height = field(at + 4 + 10, 2);
          picture_precinct = 0;
          levels = field(at + 4 + 22, 1) >> 4;
          long_headers = field(at + 4 + 23, 1) >> 7;
        end
        at += 2 + length;
        // the last precinct of an odd-height picture has no LH1 or HH1 line, so it carries packets 0 and 1 alone
        if (code == 8'h20) begin
          while (at < bytes && field(at, 1) != 8'hFF && scan_ok) begin
            scan_precinct(at, width, levels, long_headers, picture_precinct < height / 2 ? 4 : 2);
            picture_precinct++;
          end
        end
      end
    end
  endtask

  task automatic scan_precinct(inout int at, input int width, input int levels, input int long_headers,
                               input int packets);
    int precinct_length;
    int header_bytes;
    int body;
    int cursor;
    int modes [8];
    precinct_length = field(at, 3);
    header_bytes = 5 + (2 * (levels + 3) + 7) / 8;
    for (int band = 0; band < levels + 3; band++)
      modes[band] = bits_at(at + 5, 2 * band, 2);
    body = at + header_bytes;
    cursor = body;
    if (scanned_precincts < MAX_JOBS) begin
      precinct_start_byte[scanned_precincts] = at;
      precinct_end_byte[scanned_precincts] = body + precinct_length;
    end
    scanned_precincts++;
    for (int packet = 0; packet < packets; packet++) begin
      int raw;
      int data_bytes;
      int count_bytes;
      int sign_bytes;
      int flags;
      int first_band;
      int last_band;
      if (long_headers != 0) begin
        raw = bits_at(cursor, 0, 1);
        data_bytes = bits_at(cursor, 1, 20);
        count_bytes = bits_at(cursor, 21, 20);
        sign_bytes = bits_at(cursor, 41, 15);
        cursor += 7;
      end else begin
        raw = bits_at(cursor, 0, 1);
        data_bytes = bits_at(cursor, 1, 15);
        count_bytes = bits_at(cursor, 16, 13);
        sign_bytes = bits_at(cursor, 29, 11);
        cursor += 5;
      end
      first_band = (packet == 0) ? 0 : levels + packet - 1;
      last_band = (packet == 0) ? levels - 1 : levels + packet - 1;
      flags = 0;
      if (raw == 0)
        for (int band = first_band; band <= last_band; band++)
          if (modes[band] & 2)
            flags += ((band_width(width, levels, band) + 3) / 4 + 7) / 8;
      cursor += (flags + 7) / 8 + count_bytes + data_bytes + sign_bytes;
      if (cursor > body + precinct_length || cursor > bytes) begin
        scan_ok = 0;
        scan_message = $sformatf("packet %0d of the precinct at byte %0d passes its end", packet, at);
        return;
      end
      if (scanned_jobs < MAX_JOBS)
        job_end_beat[scanned_jobs] = byte_beat[cursor - 1];
      scanned_jobs++;
    end
    at = body + precinct_length;
  endtask

  // control from the run

  task automatic start(input bit pause);
    pause_at_gaps = pause;
    running = 1;
  endtask

  task automatic release_gap();
    gaps_released++;
  endtask

  // ends the gap that the source waits in
  task automatic skip_gap();
    gap_left = 0;
    if (gaps_released < gaps_reached)
      gaps_released = gaps_reached;
  endtask

  task automatic push_beat(input logic [63:0] data, input logic [7:0] keep, input logic last);
    extra.push_back({3'b000, last, keep, data});
  endtask

  // lines 0 to last_line again, with tlast forced on the last one
  task automatic push_cut_copy(input int last_line);
    for (int i = 0; i <= last_line; i++)
      if (kind_of(i) == 4'h0 || kind_of(i) == 4'h1)
        push_beat(line[i][63:0], line[i][71:64], i == last_line);
  endtask

  function automatic bit idle();
    return done && extra.size() == 0 && !presenting && !extra_presenting;
  endfunction

  // beat handshake

  // the link layer is not reset with the block, so a beat stays offered during a core reset
  always @(posedge clk) begin
    if (presenting && cs_tready === 1'b1) begin
      accept_cycle[position] = cycle;
      accepted++;
      position++;
      presenting = 0;
    end
    if (extra_presenting && cs_tready === 1'b1) begin
      accepted++;
      void'(extra.pop_front());
      extra_presenting = 0;
    end

    if (!presenting && !extra_presenting) begin
      cs_tvalid <= 1'b0;
      if (running && !done && position < lines) begin
        logic [3:0] kind;
        kind = kind_of(position);
        if (kind == 4'h8) begin
          if (!in_gap) begin
            in_gap = 1;
            gap_left = int'(line[position][15:0]);
            gaps_reached++;
          end
          if (gap_left > 0)
            gap_left--;
          else if (!pause_at_gaps || gaps_released >= gaps_reached) begin
            in_gap = 0;
            position++;
          end
        end else if (kind == 4'hF) begin
          done = 1;
        end else begin
          cs_tdata <= line[position][63:0];
          cs_tkeep <= line[position][71:64];
          cs_tlast <= line[position][72];
          cs_tvalid <= 1'b1;
          presenting = 1;
        end
      end else if (done && extra.size() > 0) begin
        cs_tdata <= extra[0][63:0];
        cs_tkeep <= extra[0][71:64];
        cs_tlast <= extra[0][72];
        cs_tvalid <= 1'b1;
        extra_presenting = 1;
      end
    end
  end
endmodule
