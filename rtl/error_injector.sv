module error_injector (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         inject_enable,
    input  logic [31:0]  inject_threshold,
    input  logic [31:0]  inject_seed,

    input  logic [319:0] data_in,
    input  logic         sof_in,

    output logic [319:0] data_out,
    output logic         sof_out,
    output logic [2:0]   inject_count
);

    localparam int SLOTS = 4;
    localparam int SLOT_BITS = 80;
    localparam logic [47:0] FEEDBACK = 48'h0000_1800_0003;
    localparam logic [31:0] SEED_STRIDE = 32'h9E37_79B9;

    // the LFSRs only run while injection is enabled
    logic enable_previous;
    logic gated_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_previous <= 1'b0;
        end else begin
            enable_previous <= inject_enable;
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (inject_enable || enable_previous),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // state times x^48 modulo x^48 + x^28 + x^27 + x + 1
    function automatic logic [47:0] advance(logic [47:0] state);
        logic [47:0] result;
        result = state;
        for (int step = 0; step < 48; step++) begin
            result = {result[46:0], 1'b0} ^ (result[47] ? FEEDBACK : '0);
        end
        return result;
    endfunction

    logic [47:0] state [SLOTS];
    logic [47:0] next_state [SLOTS];
    logic [6:0]  next_position [SLOTS];
    logic [22:0] scaled [SLOTS];

    // position = state[15:0] x 80 / 2^16
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            next_state[slot] = advance(state[slot]);
            scaled[slot] = {1'b0, next_state[slot][15:0], 6'd0} + {3'd0, next_state[slot][15:0], 4'd0};
            next_position[slot] = scaled[slot][22:16];
        end
    end

    // slot s starts from (seed xor s x 9E3779B9, s + 1), so no slot starts at zero
    logic       hit [SLOTS];
    logic [6:0] position [SLOTS];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                state[slot] <= '0;
                hit[slot] <= 1'b0;
                position[slot] <= '0;
            end
        end else if (inject_enable && !enable_previous) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                state[slot] <= {inject_seed ^ (SEED_STRIDE * 32'(slot)), 16'(slot + 1)};
                hit[slot] <= 1'b0;
            end
        end else if (inject_enable) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                state[slot] <= next_state[slot];
                hit[slot] <= next_state[slot][47:16] < inject_threshold;
                position[slot] <= next_position[slot];
            end
        end else begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                hit[slot] <= 1'b0;
            end
        end
    end

    // flips, at most one a slot
    logic [319:0] flips;
    logic [2:0]   hits;

    always_comb begin
        flips = '0;
        hits = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            for (int offset = 0; offset < SLOT_BITS; offset++) begin
                flips[319 - SLOT_BITS*slot - offset] = hit[slot] && position[slot] == 7'(offset);
            end
            hits = hits + 3'(hit[slot]);
        end
    end

    always_ff @(posedge clk) begin
        data_out <= data_in ^ flips;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sof_out <= 1'b0;
            inject_count <= '0;
        end else begin
            sof_out <= sof_in;
            inject_count <= hits;
        end
    end

endmodule
