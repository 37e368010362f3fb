module ring_core_access #(
    parameter int STATS_READ_LATENCY = 3
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        core_request,
    input  logic        core_write,
    input  logic [7:0]  core_address,
    input  logic [15:0] core_write_data,
    output logic        core_acknowledge,
    output logic        core_heartbeat,
    output logic [15:0] core_read_data,

    output logic        injector_enable,
    output logic [31:0] injector_threshold,
    output logic [31:0] injector_seed,
    output logic        counter_clear,
    output logic        counter_snapshot,

    output logic        stats_request,
    output logic        stats_write,
    output logic [7:0]  stats_address,
    output logic [7:0]  stats_write_data,
    input  logic [15:0] stats_read_data
);

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_START,
        ACCESS_WAIT,
        ACCESS_DONE
    } access_t;

    logic request_sync;

    sync_two_flop u_sync_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_request),
        .q     (request_sync)
    );

    // heartbeat for the ring side recovery, one toggle every 32 cycles
    logic [5:0] heartbeat_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            heartbeat_count <= '0;
        end else begin
            heartbeat_count <= heartbeat_count + 1'b1;
        end
    end

    assign core_heartbeat = heartbeat_count[5];

    // access sequence
    access_t     state;
    logic        access_write;
    logic [7:0]  access_address;
    logic [15:0] access_data;
    logic [1:0]  wait_count;
    logic        access_local;

    assign access_local = access_address == 8'h00 || (access_address >= 8'h02 && access_address <= 8'h05);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ACCESS_IDLE;
            access_write <= 1'b0;
            access_address <= '0;
            access_data <= '0;
            wait_count <= '0;
            core_acknowledge <= 1'b0;
            stats_request <= 1'b0;
        end else begin
            stats_request <= 1'b0;

            case (state)
                ACCESS_IDLE: begin
                    if (request_sync) begin
                        access_write <= core_write;
                        access_address <= core_address;
                        access_data <= core_write_data;
                        state <= ACCESS_START;
                    end
                end
                ACCESS_START: begin
                    if (access_local) begin
                        core_acknowledge <= 1'b1;
                        state <= ACCESS_DONE;
                    end else begin
                        stats_request <= 1'b1;
                        wait_count <= '0;
                        state <= ACCESS_WAIT;
                    end
                end
                ACCESS_WAIT: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == 2'(STATS_READ_LATENCY)) begin
                        core_acknowledge <= 1'b1;
                        state <= ACCESS_DONE;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        core_acknowledge <= 1'b0;
                        state <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    assign stats_write = access_write;
    assign stats_address = access_address;
    assign stats_write_data = access_data[7:0];

    // local registers
    logic local_write;

    assign local_write = state == ACCESS_START && access_local && access_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            injector_enable <= 1'b0;
            injector_threshold <= '0;
            injector_seed <= '0;
            counter_clear <= 1'b0;
            counter_snapshot <= 1'b0;
        end else begin
            counter_clear <= 1'b0;
            counter_snapshot <= 1'b0;

            if (local_write) begin
                case (access_address[2:0])
                    3'd0: begin
                        injector_enable <= access_data[0];
                        counter_clear <= access_data[1];
                        counter_snapshot <= access_data[2];
                    end
                    3'd2: injector_threshold[31:16] <= access_data;
                    3'd3: injector_threshold[15:0] <= access_data;
                    3'd4: injector_seed[31:16] <= access_data;
                    default: injector_seed[15:0] <= access_data;
                endcase
            end
        end
    end

    // read data, held while the acknowledge is high
    // no reset, because the ring side can still take it after a core reset has cleared the acknowledge
    always_ff @(posedge clk) begin
        if (state == ACCESS_START && access_local) begin
            case (access_address[2:0])
                3'd0: core_read_data <= {15'd0, injector_enable};
                3'd2: core_read_data <= injector_threshold[31:16];
                3'd3: core_read_data <= injector_threshold[15:0];
                3'd4: core_read_data <= injector_seed[31:16];
                default: core_read_data <= injector_seed[15:0];
            endcase
        end else if (state == ACCESS_WAIT && wait_count == 2'(STATS_READ_LATENCY)) begin
            core_read_data <= stats_read_data;
        end
    end

endmodule
