module line_store
  import efec_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic [WORD_BITS-1:0] write_word,
    output logic [WORD_BITS-1:0] read_word
);

  localparam int MACROS = WORD_BITS / 32;
  localparam logic [8:0] READ_START = 9'(STORE_DEPTH - STORE_DISTANCE);

  logic [8:0] write_pointer;
  logic [8:0] read_pointer;

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= READ_START;
    end else begin
      write_pointer <= write_pointer + 9'd1;
      read_pointer <= read_pointer + 9'd1;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic [8:0]  write_address;
    logic [8:0]  read_address;
    logic [31:0] write_data;
    logic [31:0] read_data;
    logic [31:0] capture;

    // one set of address registers for each macro, placed at its pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_address <= 9'd0;
        read_address <= READ_START;
      end else begin
        write_address <= write_pointer;
        read_address <= read_pointer;
      end
    end

    always_ff @(posedge clk) begin
      write_data <= write_word[32*m +: 32];
    end

    store_ram u_ram (
        .clk           (clk),
        .write_address (write_address),
        .write_data    (write_data),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // read data is captured with no logic in front of the register
    always_ff @(posedge clk) begin
      capture <= read_data;
    end

    assign read_word[32*m +: 32] = capture;
  end

endmodule
