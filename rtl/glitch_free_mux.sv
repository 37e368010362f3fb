module glitch_free_mux #(
    parameter bit SINGLE_PULSE = 1'b0,
    parameter int PULSE_WAIT   = 8
) (
    input  logic clk_a,
    input  logic clk_b,
    input  logic rst_n,
    input  logic select_b,
    input  logic pause_b,
    input  logic pulse_a,
    input  logic pulse_enable_a,
    output logic clk_out
);

    logic rst_n_a;
    logic rst_n_b;
    logic a_selected;
    logic b_running;
    logic a_enable;
    logic a_on;
    logic b_selected;
    logic a_running;
    logic b_enable;
    logic b_on;
    logic a_fire;
    logic gated_a;
    logic gated_b;

    // own reset release on each clock
    reset_sync #(.SCAN_BYPASS(1'b0)) u_reset_a (
        .clk        (clk_a),
        .rst_n      (rst_n),
        .bypass     (1'b0),
        .rst_n_sync (rst_n_a)
    );

    reset_sync #(.SCAN_BYPASS(1'b0)) u_reset_b (
        .clk        (clk_b),
        .rst_n      (rst_n),
        .bypass     (1'b0),
        .rst_n_sync (rst_n_b)
    );

    // clock a side
    sync_two_flop #(.WIDTH(2)) u_sync_a (
        .clk   (clk_a),
        .rst_n (rst_n_a),
        .d     ({~select_b, b_on}),
        .q     ({a_selected, b_running})
    );

    // a_on falls a cycle after a_enable, when the gate's latch has already shut,
    // so clock b never starts while clock a still passes a pulse
    always_ff @(posedge clk_a or negedge rst_n_a) begin
        if (!rst_n_a) begin
            a_enable <= 1'b0;
            a_on     <= 1'b0;
        end else begin
            a_enable <= a_selected & ~b_running;
            a_on     <= a_enable;
        end
    end

    // clock b side
    sync_two_flop #(.WIDTH(2)) u_sync_b (
        .clk   (clk_b),
        .rst_n (rst_n_b),
        .d     ({select_b, a_on}),
        .q     ({b_selected, a_running})
    );

    always_ff @(posedge clk_b or negedge rst_n_b) begin
        if (!rst_n_b) begin
            b_enable <= 1'b0;
            b_on     <= 1'b0;
        end else begin
            b_enable <= b_selected & ~a_running;
            b_on     <= b_enable;
        end
    end

    // single clock a pulse while b is selected and paused.
    // the wait outlasts half a period of clock b, so the b gate, paused by the same pin, has shut first.
    if (SINGLE_PULSE) begin : g_pulse
        localparam int COUNT_BITS = $clog2(PULSE_WAIT + 1);

        logic                  pulse_wanted;
        logic                  pulse_allowed;
        logic                  pulse_done;
        logic                  armed;
        logic [COUNT_BITS-1:0] wait_count;

        sync_two_flop #(.WIDTH(2)) u_sync_pulse (
            .clk   (clk_a),
            .rst_n (rst_n_a),
            .d     ({pulse_a, pulse_enable_a}),
            .q     ({pulse_wanted, pulse_allowed})
        );

        assign armed = pulse_wanted & pulse_allowed & ~a_selected & ~a_enable & ~pulse_done;

        always_ff @(posedge clk_a or negedge rst_n_a) begin
            if (!rst_n_a) begin
                wait_count <= '0;
                a_fire     <= 1'b0;
                pulse_done <= 1'b0;
            end else begin
                if (armed) begin
                    wait_count <= wait_count + 1'b1;
                end else begin
                    wait_count <= '0;
                end
                a_fire <= armed & (wait_count == COUNT_BITS'(PULSE_WAIT - 1)) & ~a_fire;
                if (a_fire) begin
                    pulse_done <= 1'b1;
                end else if (!pulse_wanted) begin
                    pulse_done <= 1'b0;
                end
            end
        end
    end else begin : g_no_pulse
        logic unused_pulse;

        assign unused_pulse = pulse_a | pulse_enable_a;
        assign a_fire = 1'b0;
    end

    // gates and merge
    // the gates have no test enable, since nothing may force both sides of a mux open
    sg13g2_lgcp_1 u_gate_a (
        .CLK  (clk_a),
        .GATE (a_enable | a_fire),
        .GCLK (gated_a)
    );

    sg13g2_lgcp_1 u_gate_b (
        .CLK  (clk_b),
        .GATE (b_enable & ~pause_b),
        .GCLK (gated_b)
    );

    sg13g2_or2_1 u_merge (
        .A (gated_a),
        .B (gated_b),
        .X (clk_out)
    );

endmodule
