module merge_stats (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [319:0] raw_word,
    input  logic [319:0] inner_mask,
    input  logic [319:0] outer_mask,
    output logic [319:0] merged_word,

    input  logic         frame_locked,
    input  logic         mf_locked,
    input  logic         frame_slip,
    input  logic         mf_lock_loss,

    input  logic         inner_event_valid,
    input  logic [1:0]   inner_event_status,
    input  logic [3:0]   inner_event_count,
    input  logic [3:0]   inner_event_row,
    input  logic [3:0]   inner_event_codeword,
    input  logic [15:0]  inner_event_mf,

    input  logic         outer_event_valid,
    input  logic [1:0]   outer_event_status,
    input  logic [3:0]   outer_event_count,
    input  logic [5:0]   outer_event_codeword,
    input  logic [15:0]  outer_event_mf,

    input  logic         counter_clear,
    input  logic         counter_snapshot,

    input  logic         stats_request,
    input  logic         stats_write,
    input  logic [7:0]   stats_address,
    input  logic [7:0]   stats_write_data,
    output logic [15:0]  stats_read_data
);

    localparam int GROUPS = 20;
    localparam int GROUP_BITS = 16;
    localparam int COUNTERS = 11;
    localparam int LOG_DEPTH = 256;
    localparam int QUEUE_DEPTH = 4;

    localparam int INNER_ONES = 0;
    localparam int INNER_ZEROS = 1;
    localparam int OUTER_ONES = 2;
    localparam int OUTER_ZEROS = 3;
    localparam int INNER_UNCORRECTABLE = 4;
    localparam int OUTER_UNCORRECTABLE = 5;
    localparam int INNER_OVERLOAD = 6;
    localparam int OUTER_OVERLOAD = 7;
    localparam int LOG_DROPPED = 8;
    localparam int FRAME_SLIPS = 9;
    localparam int MULTIFRAME_LOSSES = 10;

    localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;
    localparam logic [1:0] STATUS_OVERLOAD = 2'd3;

    function automatic logic [4:0] popcount16(input logic [15:0] bits);
        logic [1:0] pairs [8];
        logic [2:0] quads [4];
        logic [3:0] octets [2];
        for (int i = 0; i < 8; i++) begin
            pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
        end
        for (int i = 0; i < 4; i++) begin
            quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
        end
        for (int i = 0; i < 2; i++) begin
            octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
        end
        return {1'b0, octets[0]} + {1'b0, octets[1]};
    endfunction

    // merge
    always_ff @(posedge clk) begin
        merged_word <= raw_word ^ inner_mask ^ outer_mask;
    end

    // corrected ones and zeros, counted in groups of 16 bits
    logic [319:0] inner_ones;
    logic [319:0] inner_zeros;
    logic [319:0] inner_corrected;
    logic [319:0] outer_ones;
    logic [319:0] outer_zeros;

    assign inner_ones = inner_mask & raw_word;
    assign inner_zeros = inner_mask & ~raw_word;
    assign inner_corrected = raw_word ^ inner_mask;
    assign outer_ones = outer_mask & inner_corrected;
    assign outer_zeros = outer_mask & ~inner_corrected;

    logic [4:0] group_count [4][GROUPS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_count <= '{default: '{default: '0}};
        end else begin
            for (int g = 0; g < GROUPS; g++) begin
                group_count[0][g] <= popcount16(inner_ones[GROUP_BITS*g +: GROUP_BITS]);
                group_count[1][g] <= popcount16(inner_zeros[GROUP_BITS*g +: GROUP_BITS]);
                group_count[2][g] <= popcount16(outer_ones[GROUP_BITS*g +: GROUP_BITS]);
                group_count[3][g] <= popcount16(outer_zeros[GROUP_BITS*g +: GROUP_BITS]);
            end
        end
    end

    logic [6:0] partial_count [4][4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_count <= '{default: '{default: '0}};
        end else begin
            for (int v = 0; v < 4; v++) begin
                for (int p = 0; p < 4; p++) begin
                    partial_count[v][p] <= 7'(group_count[v][5*p])
                        + 7'(group_count[v][5*p+1])
                        + 7'(group_count[v][5*p+2])
                        + 7'(group_count[v][5*p+3])
                        + 7'(group_count[v][5*p+4]);
                end
            end
        end
    end

    logic [8:0] word_count [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count <= '{default: '0};
        end else begin
            for (int v = 0; v < 4; v++) begin
                word_count[v] <= 9'(partial_count[v][0])
                    + 9'(partial_count[v][1])
                    + 9'(partial_count[v][2])
                    + 9'(partial_count[v][3]);
            end
        end
    end

    // event queue, inner entry first when both arrive together
    logic [31:0] inner_entry;
    logic [31:0] outer_entry;

    assign inner_entry = {1'b0, inner_event_status, inner_event_count, 1'b0, inner_event_row,
        inner_event_codeword, inner_event_mf};
    assign outer_entry = {1'b1, outer_event_status, outer_event_count, 3'b000, outer_event_codeword,
        outer_event_mf};

    logic [31:0] queue [QUEUE_DEPTH];
    logic [1:0]  queue_head;
    logic [1:0]  queue_tail;
    logic [2:0]  queue_fill;
    logic [2:0]  queue_room;
    logic        push_inner;
    logic        push_outer;
    logic [1:0]  push_dropped;
    logic        pop;
    logic [1:0]  outer_slot;

    assign queue_room = 3'(QUEUE_DEPTH) - queue_fill;
    assign push_inner = inner_event_valid && queue_room != 3'd0;
    assign push_outer = outer_event_valid && queue_room > 3'(push_inner);
    assign push_dropped = 2'(inner_event_valid && !push_inner) + 2'(outer_event_valid && !push_outer);
    assign pop = queue_fill != 3'd0;
    assign outer_slot = queue_tail + 2'(push_inner);

    always_ff @(posedge clk) begin
        if (push_inner) begin
            queue[queue_tail] <= inner_entry;
        end
        if (push_outer) begin
            queue[outer_slot] <= outer_entry;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_fill <= '0;
        end else begin
            queue_head <= queue_head + 2'(pop);
            queue_tail <= queue_tail + 2'(push_inner) + 2'(push_outer);
            queue_fill <= queue_fill + 3'(push_inner) + 3'(push_outer) - 3'(pop);
        end
    end

    // register port, address and data held one and two cycles
    logic        request_first;
    logic        request_second;
    logic        write_first;
    logic [7:0]  address_first;
    logic [7:0]  address_second;
    logic [7:0]  data_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_first <= 1'b0;
            request_second <= 1'b0;
            write_first <= 1'b0;
            address_first <= '0;
            address_second <= '0;
            data_first <= '0;
        end else begin
            request_first <= stats_request;
            request_second <= request_first && !write_first;
            write_first <= stats_write;
            address_first <= stats_address;
            address_second <= address_first;
            data_first <= stats_write_data;
        end
    end

    // log banks
    logic       active_bank;
    logic [8:0] active_count;
    logic [8:0] read_count;
    logic [7:0] log_index;
    logic       log_write;
    logic       log_full;
    logic       log_fetch;
    logic       log_release;
    logic       fetch_valid;
    logic       fetch_in_range;
    logic [1:0] bank_enable;
    logic [31:0] bank_read_data [2];

    assign log_full = active_count == 9'(LOG_DEPTH);
    assign log_write = pop && !log_full;
    assign log_fetch = request_first && !write_first && address_first == 8'h34 && 9'(log_index) < read_count;
    assign log_release = request_first && write_first && address_first == 8'h32;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_bank <= 1'b0;
            active_count <= '0;
            read_count <= '0;
            log_index <= '0;
        end else begin
            if (log_release && (active_count != 9'd0 || log_write)) begin
                active_bank <= !active_bank;
                active_count <= '0;
                read_count <= active_count + 9'(log_write);
                log_index <= '0;
            end else begin
                active_count <= active_count + 9'(log_write);
                if (request_first && write_first && address_first == 8'h33) begin
                    log_index <= data_first;
                end else if (request_first && !write_first && address_first == 8'h35) begin
                    log_index <= log_index + 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            fetch_in_range <= 1'b0;
        end else begin
            fetch_valid <= request_first && !write_first && address_first == 8'h34;
            fetch_in_range <= log_fetch;
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic gated_clk;
        logic bank_write;
        logic [7:0] bank_address;

        assign bank_write = log_write && active_bank == 1'(b);
        assign bank_enable[b] = bank_write || (log_fetch && active_bank != 1'(b));
        assign bank_address = bank_write ? active_count[7:0] : log_index;

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (bank_enable[b]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        log_ram u_log_ram (
            .clk        (gated_clk),
            .enable     (bank_enable[b]),
            .write      (bank_write),
            .address    (bank_address),
            .write_data (queue[queue_head]),
            .read_data  (bank_read_data[b])
        );
    end

    logic [31:0] fetched_entry;
    logic [15:0] latched_low;

    assign fetched_entry = fetch_in_range ? bank_read_data[!active_bank] : 32'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latched_low <= '0;
        end else if (fetch_valid) begin
            latched_low <= fetched_entry[15:0];
        end
    end

    // counters
    logic [31:0] counter [COUNTERS];
    logic [31:0] snapshot [COUNTERS];
    logic [8:0]  increment [COUNTERS];
    logic [31:0] counter_next [COUNTERS];

    always_comb begin
        increment[INNER_ONES] = word_count[0];
        increment[INNER_ZEROS] = word_count[1];
        increment[OUTER_ONES] = word_count[2];
        increment[OUTER_ZEROS] = word_count[3];
        increment[INNER_UNCORRECTABLE] = 9'(inner_event_valid && inner_event_status == STATUS_UNCORRECTABLE);
        increment[OUTER_UNCORRECTABLE] = 9'(outer_event_valid && outer_event_status == STATUS_UNCORRECTABLE);
        increment[INNER_OVERLOAD] = 9'(inner_event_valid && inner_event_status == STATUS_OVERLOAD);
        increment[OUTER_OVERLOAD] = 9'(outer_event_valid && outer_event_status == STATUS_OVERLOAD);
        increment[LOG_DROPPED] = 9'(push_dropped) + 9'(pop && log_full);
        increment[FRAME_SLIPS] = 9'(frame_slip);
        increment[MULTIFRAME_LOSSES] = 9'(mf_lock_loss);
        for (int n = 0; n < COUNTERS; n++) begin
            counter_next[n] = counter[n] + 32'(increment[n]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counter <= '{default: '0};
            snapshot <= '{default: '0};
        end else begin
            for (int n = 0; n < COUNTERS; n++) begin
                counter[n] <= counter_clear ? 32'd0 : counter_next[n];
                if (counter_snapshot) begin
                    snapshot[n] <= counter_next[n];
                end
            end
        end
    end

    // read data
    logic [4:0]  counter_select;
    logic [31:0] counter_read;

    assign counter_select = 5'(address_second - 8'h10) >> 1;
    assign counter_read = counter_select < 5'(COUNTERS) ? snapshot[4'(counter_select)] : 32'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stats_read_data <= '0;
        end else if (request_second) begin
            case (address_second) inside
                8'h01: stats_read_data <= {14'd0, mf_locked, frame_locked};
                [8'h10:8'h25]: stats_read_data <= address_second[0] ? counter_read[15:0] : counter_read[31:16];
                8'h30: stats_read_data <= 16'(read_count);
                8'h31: stats_read_data <= 16'(active_count);
                8'h33: stats_read_data <= 16'(log_index);
                8'h34: stats_read_data <= fetched_entry[31:16];
                8'h35: stats_read_data <= latched_low;
                default: stats_read_data <= '0;
            endcase
        end
    end

endmodule
