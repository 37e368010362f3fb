module efec_ring_master #(
    parameter logic [3:0] NODE_ID = 4'd1
) (
    input  logic        ring_clk,
    output logic [15:0] ring_in_data,
    output logic        ring_in_valid,
    input  logic [15:0] ring_out_data,
    input  logic        ring_out_valid
);

  localparam logic [1:0] TYPE_READ = 2'b00;
  localparam logic [1:0] TYPE_WRITE = 2'b01;
  localparam logic [1:0] TYPE_OK = 2'b10;
  localparam logic [1:0] TYPE_ERROR = 2'b11;

  // flits seen on ring_out
  logic [15:0] received_data[$];
  longint received_cycle[$];
  longint cycle = 0;
  int timeout_cycles = 150;
  bit quiet_check = 1'b1;
  bit debug = 1'b0;

  initial begin
    debug = $test$plusargs("ring_debug");
    ring_in_data = '0;
    ring_in_valid = 1'b0;
  end

  always @(negedge ring_clk) begin
    cycle <= cycle + 1;
    if (ring_out_valid === 1'b1) begin
      if (debug)
        $display("BENCH ring flit 0x%04h at ring cycle %0d", ring_out_data, cycle);
      received_data.push_back(ring_out_data);
      received_cycle.push_back(cycle);
    end else if (ring_out_valid !== 1'b0 && quiet_check) begin
      $display("BENCH FAIL ring_out_valid is %b at ring cycle %0d", ring_out_valid, cycle);
      $error("ring_out_valid unknown");
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic send(input logic [15:0] header, input logic [15:0] data, output longint sent_cycle);
    @(negedge ring_clk);
    sent_cycle = cycle;
    ring_in_data = header;
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_data = '0;
    ring_in_valid = 1'b0;
  endtask

  // next packet on ring_out
  task automatic receive(output logic [15:0] header, output logic [15:0] data, output longint header_cycle,
                         output bit timed_out);
    int waited;
    waited = 0;
    timed_out = 1'b0;
    while (received_data.size() < 2 && waited < timeout_cycles) begin
      @(negedge ring_clk);
      waited++;
    end
    if (received_data.size() < 2) begin
      timed_out = 1'b1;
      header = '0;
      data = '0;
      header_cycle = -1;
      return;
    end
    header = received_data.pop_front();
    data = received_data.pop_front();
    header_cycle = received_cycle.pop_front();
    if (received_cycle.pop_front() != header_cycle + 1) begin
      $display("BENCH FAIL ring packet flits not on consecutive cycles at ring cycle %0d", header_cycle);
      $error("ring packet split");
    end
  endtask

  task automatic access(input logic [1:0] kind, input logic [9:0] address, input logic [15:0] write_data,
                        output logic [15:0] read_data, output bit error, output int round_trip);
    logic [15:0] header;
    logic [15:0] data;
    longint sent_cycle;
    longint header_cycle;
    bit timed_out;

    received_data.delete();
    received_cycle.delete();
    send({NODE_ID, kind, address}, (kind == TYPE_WRITE) ? write_data : 16'h0000, sent_cycle);
    receive(header, data, header_cycle, timed_out);
    if (timed_out) begin
      $display("BENCH FAIL no ring response to %s of 0x%03h within %0d ring cycles",
               (kind == TYPE_WRITE) ? "write" : "read", address, timeout_cycles);
      $error("ring timeout");
      read_data = 'x;
      error = 1'b1;
      round_trip = -1;
      return;
    end
    round_trip = int'(header_cycle - sent_cycle);
    if (header[15:12] != NODE_ID || header[9:0] != address || header[11] != 1'b1) begin
      $display("BENCH FAIL ring response header 0x%04h to request 0x%04h", header, {NODE_ID, kind, address});
      $error("ring response header");
    end
    error = (header[11:10] == TYPE_ERROR);
    read_data = data;
  endtask

  task automatic read(input logic [9:0] address, output logic [15:0] data);
    bit error;
    int round_trip;
    access(TYPE_READ, address, 16'h0000, data, error, round_trip);
    if (error) begin
      $display("BENCH FAIL ring read of 0x%03h answered with error 0x%04h", address, data);
      $error("ring read error");
    end
  endtask

  task automatic write(input logic [9:0] address, input logic [15:0] data);
    logic [15:0] echo;
    bit error;
    int round_trip;
    access(TYPE_WRITE, address, data, echo, error, round_trip);
    if (error || echo !== data) begin
      $display("BENCH FAIL ring write of 0x%04h to 0x%03h answered with %s 0x%04h", data, address,
               error ? "error" : "data", echo);
      $error("ring write error");
    end
  endtask

  task automatic read32(input logic [9:0] address, output logic [31:0] value);
    logic [15:0] high;
    logic [15:0] low;
    read(address, high);
    read(address + 10'd1, low);
    value = {high, low};
  endtask

endmodule
