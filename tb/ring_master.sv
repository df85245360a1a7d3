module ring_master #(
  parameter logic [5:0] NODE_ADDRESS = 6'h01
) (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid,
  output int         errors
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] DONE = 8'h80;
  localparam logic [7:0] ACCEPTED = 8'h82;
  localparam logic [7:0] BUSY = 8'h83;

  // input side as the node sampled it
  logic       taken_valid = 1'b0;
  logic [7:0] taken_data = 8'h00;
  int         taken_position = 0;
  logic [7:0] taken_frame [4] = '{default: 8'h00};
  logic [7:0] frame_in [4] = '{default: 8'h00};
  int         in_position = 0;
  logic       in_previous = 1'b0;

  // output side
  logic [7:0] frame_out [4] = '{default: 8'h00};
  logic [7:0] last_frame [4] = '{default: 8'h00};
  int         out_position = 0;
  logic       out_previous = 1'b0;
  int         out_frames = 0;
  int         frames_sent = 0;
  int         settle = 0;
  bit         reset_seen = 0;
  int         edges_in_reset = 0;

  bit         silent = 0;

  initial begin
    errors = 0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 20 && !silent)
      $display("ERROR at %0.1f ns ring: %s", $realtime, text);
  endtask

  function automatic bit for_this_node(input logic [7:0] head);
    return head[5:0] == NODE_ADDRESS && head[7] == 1'b0;
  endfunction

  always @(negedge rst_ring_n)
    reset_seen = 1;

  // forwarding monitor
  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      if (ring_out_valid !== 1'b0 && edges_in_reset > 1)
        report("ring_out_valid high during a ring reset");
      edges_in_reset++;
      settle = 0;
      reset_seen = 0;
      taken_valid = 1'b0;
      in_previous = 1'b0;
      out_previous = 1'b0;
    end else begin
      if (reset_seen) begin
        reset_seen = 0;
        settle = 0;
        taken_valid = 1'b0;
        in_previous = 1'b0;
        out_previous = 1'b0;
      end
      if ($isunknown(ring_out_valid))
        report("ring_out_valid unknown");
      if (settle >= 3 && ring_out_valid !== taken_valid)
        report($sformatf("ring_out_valid %b one cycle after ring_in_valid %b", ring_out_valid, taken_valid));

      if (ring_out_valid === 1'b1) begin
        out_position = out_previous ? (out_position + 1) % 4 : 0;
        frame_out[out_position] = ring_out_data;
        if (settle >= 3 && taken_valid && out_position == taken_position) begin
          if (!for_this_node(taken_frame[0]) || out_position < 2) begin
            if (ring_out_data !== taken_data)
              report($sformatf("byte %0d of a frame (head %h) forwarded as %h, sent %h",
                               out_position, taken_frame[0], ring_out_data, taken_data));
          end else if (out_position == 3) begin
            if (ring_out_data < DONE || ring_out_data > BUSY)
              report($sformatf("status %h is none of DONE, ERROR, ACCEPTED, BUSY", ring_out_data));
            if (!(ring_out_data == DONE && taken_frame[0][7:6] == 2'b00) && frame_out[2] !== taken_frame[2])
              report($sformatf("byte 2 rewritten to %h with status %h", frame_out[2], ring_out_data));
          end
        end
        if (out_position == 3) begin
          last_frame = frame_out;
          out_frames++;
        end
      end
      out_previous = ring_out_valid === 1'b1;

      // input side, after the output side has used the previous frame
      if (ring_in_valid) begin
        in_position = in_previous ? (in_position + 1) % 4 : 0;
        frame_in[in_position] = ring_in_data;
      end
      in_previous = ring_in_valid;
      taken_valid = ring_in_valid;
      taken_data = ring_in_data;
      taken_position = in_position;
      taken_frame = frame_in;
      if (settle < 3)
        settle++;
    end
  end

  // one frame, with byte 0 driven at once when now is set.
  // bytes change 1 ns after the edge, so that the node's sampling is never ordered against them
  task automatic frame(input logic [7:0] head, input logic [7:0] address, input logic [7:0] data,
                       input bit now, output logic [7:0] answer_data, output logic [7:0] answer_status,
                       output bit complete);
    logic [7:0] request [4];
    int out_frames_before;
    request[0] = head;
    request[1] = address;
    request[2] = data;
    request[3] = 8'h00;
    out_frames_before = out_frames;
    for (int k = 0; k < 4; k++) begin
      if (!(now && k == 0)) begin
        @(posedge clk_ring);
        #1.0;
      end
      ring_in_valid = 1'b1;
      ring_in_data = request[k];
    end
    @(posedge clk_ring);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    frames_sent++;
    repeat (2) @(posedge clk_ring);
    #1.0;
    complete = out_frames != out_frames_before;
    answer_data = last_frame[2];
    answer_status = last_frame[3];
    if (complete && (last_frame[0] !== head || last_frame[1] !== address))
      report($sformatf("frame %h %h %h came back as %h %h %h %h", head, address, data,
                       last_frame[0], last_frame[1], last_frame[2], last_frame[3]));
  endtask

  // an access polled to its end, with the answer to its first frame in first
  task automatic access(input bit write, input logic [7:0] address, input logic [7:0] data,
                        input bit now, output logic [7:0] read_data, output logic [7:0] first,
                        output logic [7:0] status);
    logic [7:0] head;
    bit complete;
    head = {1'b0, write, NODE_ADDRESS};
    frame(head, address, data, now, read_data, status, complete);
    if (!complete)
      status = 8'h00;
    first = status;
    for (int poll = 0; poll < 40 && status == ACCEPTED; poll++) begin
      frame(head, address, data, 0, read_data, status, complete);
      if (!complete)
        status = 8'h00;
      if (status == BUSY || status == 8'h00)
        report($sformatf("poll of %s %h answered %h", write ? "write" : "read", address, status));
    end
    if (status == ACCEPTED)
      report($sformatf("%s %h still ACCEPTED after 40 polls", write ? "write" : "read", address));
  endtask
endmodule
