module ring_node #(
    parameter logic [3:0] RING_NODE_ID = 4'd1,
    parameter int TIMEOUT_CYCLES = 128
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] ring_in_data,
    input  logic        ring_in_valid,
    output logic [15:0] ring_out_data,
    output logic        ring_out_valid,

    output logic        core_request,
    output logic        core_write,
    output logic [7:0]  core_address,
    output logic [15:0] core_write_data,
    input  logic        core_acknowledge,
    input  logic        core_heartbeat,
    input  logic [15:0] core_read_data
);

    localparam logic [1:0] TYPE_WRITE = 2'b01;
    localparam logic [1:0] TYPE_OK = 2'b10;
    localparam logic [1:0] TYPE_ERROR = 2'b11;

    localparam logic [15:0] ERROR_ADDRESS = 16'h0001;
    localparam logic [15:0] ERROR_BUSY = 16'h0002;
    localparam logic [15:0] ERROR_TIMEOUT = 16'h0003;

    localparam logic [15:0] NODE_IDENTIFIER = 16'hEFEC;
    localparam logic [15:0] NODE_VERSION = 16'h0001;

    localparam int TIMER_WIDTH = $clog2(TIMEOUT_CYCLES);

    typedef enum logic [1:0] {
        HANDSHAKE_IDLE,
        HANDSHAKE_LOAD,
        HANDSHAKE_REQUEST,
        HANDSHAKE_RELEASE
    } handshake_t;

    // crossings from the core
    logic acknowledge_sync;
    logic heartbeat_sync;

    sync_two_flop u_sync_acknowledge (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_acknowledge),
        .q     (acknowledge_sync)
    );

    sync_two_flop u_sync_heartbeat (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_heartbeat),
        .q     (heartbeat_sync)
    );

    // input and forwarding stages
    logic        expect_data;
    logic [15:0] first_data;
    logic        first_valid;
    logic        first_header;
    logic [15:0] second_data;
    logic        second_valid;
    logic        second_header;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_data <= 1'b0;
            first_data <= '0;
            first_valid <= 1'b0;
            first_header <= 1'b0;
            second_data <= '0;
            second_valid <= 1'b0;
            second_header <= 1'b0;
        end else begin
            expect_data <= ring_in_valid && !expect_data;
            first_data <= ring_in_data;
            first_valid <= ring_in_valid;
            first_header <= ring_in_valid && !expect_data;
            second_data <= first_data;
            second_valid <= first_valid;
            second_header <= first_header;
        end
    end

    // request decode
    logic [3:0] header_node;
    logic [1:0] header_type;
    logic [9:0] header_address;
    logic       request_here;
    logic       request_complete;
    logic       request_lone;

    assign header_node = second_data[15:12];
    assign header_type = second_data[11:10];
    assign header_address = second_data[9:0];
    assign request_here = second_valid && second_header && header_node == RING_NODE_ID && !header_type[1];
    assign request_complete = request_here && first_valid && !first_header;
    assign request_lone = request_here && !request_complete;

    logic is_write;
    logic is_core;
    logic address_readable;
    logic address_writable;

    assign is_write = header_type == TYPE_WRITE;

    always_comb begin
        is_core = 1'b0;
        address_readable = 1'b0;
        address_writable = 1'b0;
        case (header_address) inside
            10'h000, 10'h001, 10'h003: begin
                address_readable = 1'b1;
            end
            10'h002: begin
                address_readable = 1'b1;
                address_writable = 1'b1;
            end
            10'h100, [10'h102:10'h105], 10'h133: begin
                is_core = 1'b1;
                address_readable = 1'b1;
                address_writable = 1'b1;
            end
            10'h101, [10'h110:10'h125], 10'h130, 10'h131, 10'h134, 10'h135: begin
                is_core = 1'b1;
                address_readable = 1'b1;
            end
            10'h132: begin
                is_core = 1'b1;
                address_writable = 1'b1;
            end
            default: begin
            end
        endcase
    end

    logic access_allowed;

    assign access_allowed = is_write ? address_writable : address_readable;

    // ring registers
    logic [15:0] scratch;
    logic        recovery;
    logic [7:0]  timeout_count;
    logic [15:0] local_read_data;

    always_comb begin
        case (header_address[1:0])
            2'd0: local_read_data = NODE_IDENTIFIER;
            2'd1: local_read_data = NODE_VERSION;
            2'd2: local_read_data = scratch;
            default: local_read_data = {timeout_count, 7'd0, recovery};
        endcase
    end

    // core access bookkeeping
    logic                   pending;
    logic                   pending_write;
    logic [7:0]             pending_address;
    logic [15:0]            pending_data;
    logic                   response_ready;
    logic                   response_error;
    logic [15:0]            response_data;
    logic [TIMER_WIDTH-1:0] timer;
    handshake_t             handshake;
    logic                   timeout;
    logic                   insert_response;
    logic                   take_request;
    logic                   start_access;

    assign take_request = request_complete && !pending && access_allowed && is_core;
    assign timeout = pending && !response_ready && timer == TIMER_WIDTH'(TIMEOUT_CYCLES - 1)
        && !(handshake == HANDSHAKE_REQUEST && acknowledge_sync);
    assign insert_response = pending && response_ready && !second_valid && !first_valid;
    assign start_access = handshake == HANDSHAKE_IDLE && pending && !response_ready && !recovery && !acknowledge_sync
        && !timeout;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch <= '0;
        end else if (request_complete && !pending && access_allowed && !is_core && is_write) begin
            scratch <= first_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            pending_write <= 1'b0;
            pending_address <= '0;
            pending_data <= '0;
            timer <= '0;
        end else if (take_request) begin
            pending <= 1'b1;
            pending_write <= is_write;
            pending_address <= header_address[7:0];
            pending_data <= first_data;
            timer <= '0;
        end else if (insert_response) begin
            pending <= 1'b0;
        end else if (pending && !response_ready) begin
            timer <= timer + 1'b1;
        end
    end

    // four-phase handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            handshake <= HANDSHAKE_IDLE;
            core_request <= 1'b0;
            response_ready <= 1'b0;
            response_error <= 1'b0;
            response_data <= '0;
        end else begin
            if (insert_response) begin
                response_ready <= 1'b0;
            end

            if (timeout) begin
                handshake <= HANDSHAKE_IDLE;
                core_request <= 1'b0;
                response_ready <= 1'b1;
                response_error <= 1'b1;
                response_data <= ERROR_TIMEOUT;
            end else begin
                case (handshake)
                    HANDSHAKE_IDLE: begin
                        if (start_access) begin
                            handshake <= HANDSHAKE_LOAD;
                        end
                    end
                    HANDSHAKE_LOAD: begin
                        core_request <= 1'b1;
                        handshake <= HANDSHAKE_REQUEST;
                    end
                    HANDSHAKE_REQUEST: begin
                        if (acknowledge_sync) begin
                            core_request <= 1'b0;
                            response_ready <= 1'b1;
                            response_error <= 1'b0;
                            response_data <= pending_write ? pending_data : core_read_data;
                            handshake <= HANDSHAKE_RELEASE;
                        end
                    end
                    default: begin
                        if (!acknowledge_sync) begin
                            handshake <= HANDSHAKE_IDLE;
                        end
                    end
                endcase
            end
        end
    end

    // The held access is never reset, so that a ring reset cannot change what a core still
    // acting on an old request would see.
    always_ff @(posedge clk) begin
        if (start_access) begin
            core_write <= pending_write;
            core_address <= pending_address;
            core_write_data <= pending_data;
        end
    end

    // recovery after a timeout or a ring reset
    logic       heartbeat_previous;
    logic [1:0] heartbeat_settle;
    logic [1:0] heartbeat_edges;
    logic [2:0] acknowledge_low_cycles;

    // The synchronizer shows zero for two cycles after a ring reset, and the step to the real
    // heartbeat level then is not a core edge, so it is not counted.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            heartbeat_settle <= '0;
        end else if (heartbeat_settle != 2'd3) begin
            heartbeat_settle <= heartbeat_settle + 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recovery <= 1'b1;
            heartbeat_previous <= 1'b0;
            heartbeat_edges <= '0;
            acknowledge_low_cycles <= '0;
            timeout_count <= '0;
        end else begin
            heartbeat_previous <= heartbeat_sync;

            if (timeout) begin
                recovery <= 1'b1;
                heartbeat_edges <= '0;
                acknowledge_low_cycles <= '0;
                timeout_count <= timeout_count + 1'b1;
            end else if (recovery) begin
                if (heartbeat_edges != 2'd2) begin
                    if (heartbeat_settle == 2'd3 && heartbeat_sync != heartbeat_previous) begin
                        heartbeat_edges <= heartbeat_edges + 1'b1;
                    end
                end else if (acknowledge_sync) begin
                    acknowledge_low_cycles <= '0;
                end else if (acknowledge_low_cycles == 3'd3) begin
                    recovery <= 1'b0;
                end else begin
                    acknowledge_low_cycles <= acknowledge_low_cycles + 1'b1;
                end
            end
        end
    end

    // output stage
    logic        reply_next;
    logic        remove_next;
    logic [15:0] reply_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= '0;
            reply_next <= 1'b0;
            remove_next <= 1'b0;
            reply_data <= '0;
        end else begin
            reply_next <= 1'b0;
            remove_next <= 1'b0;

            if (reply_next) begin
                ring_out_valid <= 1'b1;
                ring_out_data <= reply_data;
            end else if (remove_next || request_lone) begin
                ring_out_valid <= 1'b0;
                ring_out_data <= '0;
            end else if (request_complete) begin
                if (pending) begin
                    ring_out_valid <= 1'b1;
                    ring_out_data <= {RING_NODE_ID, TYPE_ERROR, header_address};
                    reply_next <= 1'b1;
                    reply_data <= ERROR_BUSY;
                end else if (!access_allowed) begin
                    ring_out_valid <= 1'b1;
                    ring_out_data <= {RING_NODE_ID, TYPE_ERROR, header_address};
                    reply_next <= 1'b1;
                    reply_data <= ERROR_ADDRESS;
                end else if (is_core) begin
                    ring_out_valid <= 1'b0;
                    ring_out_data <= '0;
                    remove_next <= 1'b1;
                end else begin
                    ring_out_valid <= 1'b1;
                    ring_out_data <= {RING_NODE_ID, TYPE_OK, header_address};
                    reply_next <= 1'b1;
                    reply_data <= is_write ? first_data : local_read_data;
                end
            end else if (insert_response) begin
                ring_out_valid <= 1'b1;
                ring_out_data <= {RING_NODE_ID, response_error ? TYPE_ERROR : TYPE_OK, 2'b01, pending_address};
                reply_next <= 1'b1;
                reply_data <= response_data;
            end else begin
                ring_out_valid <= second_valid;
                ring_out_data <= second_valid ? second_data : 16'd0;
            end
        end
    end

endmodule
