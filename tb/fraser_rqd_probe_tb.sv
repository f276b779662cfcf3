// ---------------------------------------------------------------------------
// fraser_rqd_probe_tb.sv   Testbench with probes on the partitions' ports
// ---------------------------------------------------------------------------

// The cluster's own testbench reads only the cluster's ports. This top wraps
// it and adds the partition checks that need signals inside the design, so
// it is run by the simulator directly and not as the sign-off bench. The
// checks act in the ready run.
module fraser_rqd_probe_tb;

    fraser_rqd_tb bench ();

    int partition_errors [0:5];
    int partition_resets [0:5];
    int reported;

    rqd_tb_partition_ready_checker #(.ENGINE(0)) u_partition_0 (
        .clk        (bench.clk_core),
        .enable     (bench.ready_edge_checks),
        .rst_n      (bench.dut.u_engine_0.rst_core_n),
        .din_valid  (bench.dut.u_engine_0.din_valid),
        .din_ready  (bench.dut.u_engine_0.din_ready),
        .error_count(partition_errors[0]),
        .resets_seen(partition_resets[0])
    );

    rqd_tb_partition_ready_checker #(.ENGINE(1)) u_partition_1 (
        .clk        (bench.clk_core),
        .enable     (bench.ready_edge_checks),
        .rst_n      (bench.dut.u_engine_1.rst_core_n),
        .din_valid  (bench.dut.u_engine_1.din_valid),
        .din_ready  (bench.dut.u_engine_1.din_ready),
        .error_count(partition_errors[1]),
        .resets_seen(partition_resets[1])
    );

    rqd_tb_partition_ready_checker #(.ENGINE(2)) u_partition_2 (
        .clk        (bench.clk_core),
        .enable     (bench.ready_edge_checks),
        .rst_n      (bench.dut.u_engine_2.rst_core_n),
        .din_valid  (bench.dut.u_engine_2.din_valid),
        .din_ready  (bench.dut.u_engine_2.din_ready),
        .error_count(partition_errors[2]),
        .resets_seen(partition_resets[2])
    );

    rqd_tb_partition_ready_checker #(.ENGINE(3)) u_partition_3 (
        .clk        (bench.clk_core),
        .enable     (bench.ready_edge_checks),
        .rst_n      (bench.dut.u_engine_3.rst_core_n),
        .din_valid  (bench.dut.u_engine_3.din_valid),
        .din_ready  (bench.dut.u_engine_3.din_ready),
        .error_count(partition_errors[3]),
        .resets_seen(partition_resets[3])
    );

    rqd_tb_partition_ready_checker #(.ENGINE(4)) u_partition_4 (
        .clk        (bench.clk_core),
        .enable     (bench.ready_edge_checks),
        .rst_n      (bench.dut.u_engine_4.rst_core_n),
        .din_valid  (bench.dut.u_engine_4.din_valid),
        .din_ready  (bench.dut.u_engine_4.din_ready),
        .error_count(partition_errors[4]),
        .resets_seen(partition_resets[4])
    );

    rqd_tb_partition_ready_checker #(.ENGINE(5)) u_partition_5 (
        .clk        (bench.clk_core),
        .enable     (bench.ready_edge_checks),
        .rst_n      (bench.dut.u_engine_5.rst_core_n),
        .din_valid  (bench.dut.u_engine_5.din_valid),
        .din_ready  (bench.dut.u_engine_5.din_ready),
        .error_count(partition_errors[5]),
        .resets_seen(partition_resets[5])
    );

    // failures into the wrapped testbench's verdict
    initial begin
        reported = 0;
    end

    always @(negedge bench.clk_core) begin
        int sum;
        sum = 0;
        for (int engine = 0; engine < 6; engine++) begin
            sum = sum + partition_errors[engine];
        end
        if (sum != reported) begin
            reported = sum;
            bench.probe_errors = sum;
            if (bench.first_failure == "") begin
                bench.first_failure = "partition din_ready: see the FAIL partition lines";
            end
        end
    end

    final begin
        $display("partition probes: %0d %0d %0d %0d %0d %0d core resets seen", partition_resets[0], partition_resets[1],
                 partition_resets[2], partition_resets[3], partition_resets[4], partition_resets[5]);
    end

endmodule
