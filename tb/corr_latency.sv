// Table read and feedthrough latency monitor

module corr_latency #(
    parameter int PARTITIONS = 4,
    parameter int LIMIT = 5,
    parameter int LOAD_WINDOW = 16
) (
    input logic                          clk,
    input logic [PARTITIONS-1:0]         part_rst_n,
    input logic [PARTITIONS-1:0][2:0]    req,
    input logic [PARTITIONS-1:0][2:0]    rvalid,
    input logic [PARTITIONS-1:0][144:0]  snap_in,
    input logic [PARTITIONS-1:0][144:0]  snap_out,
    input logic [2:0]                    table_packet
);

    localparam int TABLES = 3;

    string table_names[TABLES] = '{"tbl_gps_", "tbl_bds_", "tbl_sec_"};

    int  limit = LIMIT;
    bit  all_pairs = 1'b0;
    int  errors = 0;
    longint cycle = 0;
    longint last_load[TABLES] = '{-1000, -1000, -1000};

    // One request in flight per partition and table
    bit     waiting[PARTITIONS][TABLES];
    bit     competing[PARTITIONS][TABLES];
    longint request_cycle[PARTITIONS][TABLES];

    // Figures per partition and table
    int free_reads[PARTITIONS][TABLES];
    int free_min[PARTITIONS][TABLES];
    int free_max[PARTITIONS][TABLES];
    int competing_reads[PARTITIONS][TABLES];
    int competing_max[PARTITIONS][TABLES];
    int load_reads[PARTITIONS][TABLES];

    // Cycles that each partition's rst_n has been low
    int reset_cycles[PARTITIONS];

    // Feedthrough stage of each partition
    bit [144:0] snap_history[PARTITIONS][3];
    int stage_cycles[PARTITIONS];
    longint snap_checked = 0;

    initial begin
        void'($value$plusargs("latency_limit=%d", limit));
        all_pairs = $test$plusargs("latency_all_pairs");
        $display("latency: table reads and feedthrough stages of %0d partitions, limit %0d cycles", PARTITIONS, limit);
        if (all_pairs) $display("latency: every partition must read every table without contention");
    end

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) $display("ERROR latency, cycle %0d: %s", cycle, message);
    endfunction

    function automatic string pair_name(int p, int t);
        return $sformatf("u_part%0d %s", p, table_names[t]);
    endfunction

    // Close a read and file its latency.
    // A read is counted with contention when the partition that shares its SRAM port
    // requested in the same cycle, or beside a table load, which holds every read of that copy.
    function automatic void close_read(int p, int t);
        int latency = int'(cycle - request_cycle[p][t]) + 1;
        waiting[p][t] = 1'b0;
        if (last_load[t] >= request_cycle[p][t] - LOAD_WINDOW) begin
            load_reads[p][t]++;
            return;
        end
        if (competing[p][t]) begin
            competing_reads[p][t]++;
            if (latency > competing_max[p][t]) competing_max[p][t] = latency;
            if (latency > limit)
                fail($sformatf("%s read with a competing request took %0d cycles, limit %0d", pair_name(p, t), latency, limit));
            return;
        end
        if (free_reads[p][t] == 0)
            $display("latency: %s first read without contention in %0d cycles", pair_name(p, t), latency);
        else if (latency > free_max[p][t])
            $display("latency: %s read without contention in %0d cycles, a new maximum", pair_name(p, t), latency);
        if (free_reads[p][t] == 0 || latency < free_min[p][t]) free_min[p][t] = latency;
        if (latency > free_max[p][t]) free_max[p][t] = latency;
        free_reads[p][t]++;
        if (latency > limit)
            fail($sformatf("%s read without contention took %0d cycles, limit %0d", pair_name(p, t), latency, limit));
    endfunction

    // Sample the ports ahead of each edge, so a request seen here was launched one edge
    // earlier and a response seen here is captured by the partition on this edge
    always @(posedge clk) begin
        cycle++;
        foreach (last_load[t])
            if (table_packet[t]) last_load[t] = cycle;

        for (int p = 0; p < PARTITIONS; p++) begin
            for (int t = 0; t < TABLES; t++) begin
                if (!part_rst_n[p]) begin
                    waiting[p][t] = 1'b0;
                    if (reset_cycles[p] > 0 && (req[p][t] || rvalid[p][t]))
                        fail($sformatf("%s request or response while the partition is in reset", pair_name(p, t)));
                    continue;
                end
                if (rvalid[p][t]) begin
                    if (!waiting[p][t]) fail($sformatf("%s response without a request", pair_name(p, t)));
                    else close_read(p, t);
                end
                if (req[p][t]) begin
                    if (waiting[p][t]) fail($sformatf("%s request with one already in flight", pair_name(p, t)));
                    waiting[p][t] = 1'b1;
                    request_cycle[p][t] = cycle;
                    competing[p][t] = t == 2 && req[p ^ 1][t];
                end
            end
        end

        for (int p = 0; p < PARTITIONS; p++) reset_cycles[p] = part_rst_n[p] ? 0 : reset_cycles[p] + 1;

        // Find each partition's beat among its last three inputs
        for (int p = 0; p < PARTITIONS; p++) begin
            int stage = 0;
            if (cycle > 4) begin
                for (int d = 3; d >= 1; d--)
                    if (snap_out[p] == snap_history[p][d - 1]) stage = d;
                if (stage != stage_cycles[p])
                    $display("latency: u_part%0d feedthrough stage %0d cycles", p, stage);
                if (stage != 1)
                    fail($sformatf("u_part%0d snap_out %0h is not its snap_in of one cycle before", p, snap_out[p][144:128]));
                stage_cycles[p] = stage;
            end
            snap_history[p][2] = snap_history[p][1];
            snap_history[p][1] = snap_history[p][0];
            snap_history[p][0] = snap_in[p];
        end
        if (cycle > 4) snap_checked++;
    end

    // Report every pair and judge the run
    final begin
        int worst = 0;
        int worst_competing = 0;
        int missing = 0;
        for (int p = 0; p < PARTITIONS; p++) begin
            for (int t = 0; t < TABLES; t++) begin
                if (free_reads[p][t] > 0)
                    $display("latency: %s %0d to %0d cycles over %0d reads without contention, %0d at most over %0d with a competing request, %0d beside a table load",
                             pair_name(p, t), free_min[p][t], free_max[p][t], free_reads[p][t],
                             competing_max[p][t], competing_reads[p][t], load_reads[p][t]);
                else
                    $display("latency: %s no read without contention (%0d with a competing request, %0d beside a table load)",
                             pair_name(p, t), competing_reads[p][t], load_reads[p][t]);
                if (free_max[p][t] > worst) worst = free_max[p][t];
                if (competing_max[p][t] > worst_competing) worst_competing = competing_max[p][t];
                if (free_reads[p][t] == 0) missing++;
            end
        end
        $display("latency: %0d feedthrough beats checked at every partition boundary", snap_checked);
        $display("FIGURE table_read_cycles %0d", worst);
        $display("FIGURE table_read_competing_cycles %0d", worst_competing);
        if (all_pairs && missing > 0) fail($sformatf("%0d of %0d partition and table pairs had no read without contention",
                                                     missing, PARTITIONS * TABLES));
        if (errors == 0) $display("LATENCY PASS");
        else $display("LATENCY FAIL, %0d errors", errors);
    end

endmodule

// Bind the monitor from outside the bench's file list, because the sign-off bench may not
// reach inside the design
bind corr_tb corr_latency u_latency (
    .clk          (clk),
    .part_rst_n   ({dut.u_part3.rst_n, dut.u_part2.rst_n, dut.u_part1.rst_n, dut.u_part0.rst_n}),
    .req          ({{dut.u_part3.tbl_sec_req, dut.u_part3.tbl_bds_req, dut.u_part3.tbl_gps_req},
                    {dut.u_part2.tbl_sec_req, dut.u_part2.tbl_bds_req, dut.u_part2.tbl_gps_req},
                    {dut.u_part1.tbl_sec_req, dut.u_part1.tbl_bds_req, dut.u_part1.tbl_gps_req},
                    {dut.u_part0.tbl_sec_req, dut.u_part0.tbl_bds_req, dut.u_part0.tbl_gps_req}}),
    .rvalid       ({{dut.u_part3.tbl_sec_rvalid, dut.u_part3.tbl_bds_rvalid, dut.u_part3.tbl_gps_rvalid},
                    {dut.u_part2.tbl_sec_rvalid, dut.u_part2.tbl_bds_rvalid, dut.u_part2.tbl_gps_rvalid},
                    {dut.u_part1.tbl_sec_rvalid, dut.u_part1.tbl_bds_rvalid, dut.u_part1.tbl_gps_rvalid},
                    {dut.u_part0.tbl_sec_rvalid, dut.u_part0.tbl_bds_rvalid, dut.u_part0.tbl_gps_rvalid}}),
    .snap_in      ({{dut.u_part3.snap_in_valid, dut.u_part3.snap_in_addr, dut.u_part3.snap_in_data},
                    {dut.u_part2.snap_in_valid, dut.u_part2.snap_in_addr, dut.u_part2.snap_in_data},
                    {dut.u_part1.snap_in_valid, dut.u_part1.snap_in_addr, dut.u_part1.snap_in_data},
                    {dut.u_part0.snap_in_valid, dut.u_part0.snap_in_addr, dut.u_part0.snap_in_data}}),
    .snap_out     ({{dut.u_part3.snap_out_valid, dut.u_part3.snap_out_addr, dut.u_part3.snap_out_data},
                    {dut.u_part2.snap_out_valid, dut.u_part2.snap_out_addr, dut.u_part2.snap_out_data},
                    {dut.u_part1.snap_out_valid, dut.u_part1.snap_out_addr, dut.u_part1.snap_out_data},
                    {dut.u_part0.snap_out_valid, dut.u_part0.snap_out_addr, dut.u_part0.snap_out_data}}),
    .table_packet ({router_open && router_target == 6, router_open && router_target == 5, router_open && router_target == 4})
);
