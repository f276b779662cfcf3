// ---------------------------------------------------------------------------
// rqd_tb_partition_ready_checker.sv   Reset rule of one partition's din_ready
// ---------------------------------------------------------------------------

// The partition registers its rst_core_n once. din_ready may change only at
// a rising edge of clk, is 0 from the edge at which that register samples
// the reset asserted, and stays 0 until the second edge after the release.
// Values are taken at the rising edge, before the edge's own updates.
module rqd_tb_partition_ready_checker #(
    parameter int ENGINE = 0
) (
    input  logic clk,
    input  logic enable,
    input  logic rst_n,
    input  logic din_valid,
    input  logic din_ready,
    output int   error_count,
    output int   resets_seen
);

    realtime rise_time;
    logic    reset_history [0:1];

    initial begin
        error_count = 0;
        resets_seen = 0;
        rise_time = 0.0;
        reset_history[0] = 1'bx;
        reset_history[1] = 1'bx;
    end

    task automatic report(input string message);
        error_count = error_count + 1;
        if (error_count <= 10) begin
            $display("FAIL partition %0d din_ready at %0t: %s", ENGINE, $time, message);
        end
    endtask

    // change only at an edge
    always @(din_ready) begin
        if (enable && $realtime != rise_time) begin
            report($sformatf("changed to %b %0.3f ns after the clk_core rising edge, rst_core_n %b", din_ready,
                             $realtime - rise_time, rst_n));
        end
    end

    // 0 from the reset register's edge until the second edge after release
    // The reset register has no value before its first edge, so ready is
    // judged from the second edge of the run on.
    always @(posedge clk) begin
        string taken;
        rise_time = $realtime;
        if (enable && reset_history[0] !== 1'bx && din_ready !== 1'b0
            && !(reset_history[0] === 1'b1 && reset_history[1] === 1'b1)) begin
            taken = "";
            if (din_valid === 1'b1) begin
                taken = ", and a beat is taken";
            end
            report($sformatf("is %b at an edge with rst_core_n %b and %b at the two edges before%s", din_ready,
                             reset_history[0], reset_history[1], taken));
        end
        if (reset_history[0] === 1'b1 && rst_n === 1'b0) begin
            resets_seen = resets_seen + 1;
        end
        reset_history[1] = reset_history[0];
        reset_history[0] = rst_n;
    end

endmodule
