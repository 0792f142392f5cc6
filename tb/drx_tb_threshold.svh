// AA_THRESHOLD plan: steps of four thresholds, each written at a sample of receiver 0
localparam int STEP_MAX = 16;
localparam real STEP_SPREAD_NS = 8000.0;
logic [31:0] threshold_plan [1 + 2 * STEP_MAX];
int step_count = 0;

task automatic load_thresholds();
    $readmemh({"tests/cases/", test, "/threshold.hex"}, threshold_plan);
    if ($isunknown(threshold_plan[0]) || threshold_plan[0] > STEP_MAX) begin
        fail({"threshold plan for ", test, " is missing"});
        finish_run();
    end
    step_count = threshold_plan[0];
endtask

function automatic logic [31:0] step_value(int k, int n);
    return {30'd0, threshold_plan[2 + 2 * k][8 * n +: 2]};
endfunction

// the stimulus was made for steps that take effect within STEP_SPREAD_NS of their sample
task automatic threshold_step(int k);
    real due;
    wait_played(threshold_plan[1 + 2 * k]);
    due = edge_time(0, threshold_plan[1 + 2 * k]) + STEP_SPREAD_NS;
    for (int n = 0; n < 4; n++)
        axil_write(window(n, AA_THRESHOLD), ($urandom() & 32'hFFFF_FFFC) | step_value(k, n));
    if ($realtime > due)
        fail($sformatf("threshold step %0d written %0.0f ns after its sample", k, $realtime - due + STEP_SPREAD_NS));
    for (int n = 0; n < 4; n++)
        axil_expect(window(n, AA_THRESHOLD), step_value(k, n));
endtask

// every value in every partition, with bits 31:2 written as ones and read as 0, beside its neighbours
task automatic threshold_read_back();
    logic [31:0] status [4];

    for (int n = 0; n < 4; n++)
        for (int v = 0; v < 4; v++) begin
            axil_write(window(n, AA_THRESHOLD), 32'hFFFF_FFFC | 32'(v));
            axil_expect(window(n, AA_THRESHOLD), 32'(v));
        end
    for (int n = 0; n < 4; n++)
        axil_write(window(n, AA_THRESHOLD), 32'(n));
    read_partition_counts(RX_STATUS, status);
    for (int n = 0; n < 4; n++) begin
        axil_write(window(n, CHAN_INDEX + 8'h1C), 32'h3F);
        axil_write(window(n, RX_STATUS), 32'hFFFF_FFFF);
        axil_expect(window(n, AA_THRESHOLD), 32'(n));
        axil_expect(window(n, CHAN_INDEX + 8'h1C), 32'h3F);
        axil_expect(window(n, RX_STATUS), status[n]);
    end
endtask

task automatic run_threshold();
    load_thresholds();
    start_run();
    for (int k = 0; k < step_count; k++)
        threshold_step(k);
    finish_traffic();
    check_counts();
    threshold_read_back();
endtask

// the first accesses after a reset: a read of one partition and a write of another, issued together
task automatic after_reset(int read_partition, logic [31:0] kept, int write_partition, logic [31:0] restore);
    logic [31:0] data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    bit read_got;
    bit write_got;

    fork
        axil_read_timed(window(read_partition, AA_THRESHOLD), data, read_resp, read_got);
        axil_write_timed(window(write_partition, AA_THRESHOLD), 32'hFFFF_FFFF, 4'hF, 0, 0, write_resp, write_got);
    join
    if (!read_got || read_resp !== OKAY || data !== kept)
        fail($sformatf("partition %0d AA_THRESHOLD read first after a reset: got %0b resp %02b data %08x, expected %08x",
                       read_partition, read_got, read_resp, data, kept));
    if (!write_got || write_resp !== OKAY)
        fail($sformatf("partition %0d AA_THRESHOLD write first after a reset: got %0b resp %02b", write_partition, write_got,
                       write_resp));
    axil_expect(window(write_partition, AA_THRESHOLD), 32'd3);
    axil_write(window(write_partition, AA_THRESHOLD), restore);
    axil_expect(window(write_partition, AA_THRESHOLD), restore);
endtask

task automatic run_threshold_resets();
    load_thresholds();
    start_run();
    for (int n = 0; n < 4; n++)
        axil_expect(window(n, AA_THRESHOLD), 32'd0);
    threshold_step(0);

    // receiver 1's ADC reset inside a packet
    wait_until(planned_start(next_event) - 100.0);
    adc_reset_planned(next_event);
    next_event++;
    after_reset(1, step_value(0, 1), 2, step_value(0, 2));

    // the AXI4-Lite reset inside the next packet
    wait_played(marks[0]);
    axil_reset();
    after_reset(2, step_value(0, 2), 3, step_value(0, 3));

    // the core reset inside a packet clears every threshold
    wait_until(planned_start(next_event) - 100.0);
    core_reset_planned(next_event);
    next_event++;
    after_reset(0, 32'd0, 1, 32'd0);
    configure();
    for (int n = 0; n < 4; n++)
        axil_expect(window(n, AA_THRESHOLD), 32'd0);

    threshold_step(1);
    finish_traffic();
    threshold_read_back();
endtask
