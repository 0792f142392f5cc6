// stimulus files
logic [19:0] samples [SAMPLES_MAX * 4];
logic [31:0] expect_words [EXPECT_MAX];
logic [31:0] control [CONTROL_MAX];

int sample_count = 0;
real adc_period_ns [4];
real adc_first_ns [4];
int mark_count = 0;
int marks [16];

// reset plan: rst_n release time, the sample each receiver keeps first, and the planned resets
real release_ns = 700.0;
int first_kept [4];
logic [31:0] aa_table [4];
logic [31:0] hold_time = '0;
int event_count = 0;
localparam int EVENT_MAX = 9;
int event_kind [EVENT_MAX];
int event_receiver [EVENT_MAX];
int event_value [EVENT_MAX];
int next_event = 0;
localparam int EVENT_ADC = 0;
localparam int EVENT_CORE = 1;

// adc_period_ns follows the core clock in these runs
bit adc_from_core = 1'b0;
real adc_core_ratio = 7.0;

int played [4] = '{0, 0, 0, 0};

// AA_THRESHOLD that configure writes, from +threshold; -1 leaves the reset value
int run_threshold_value = -1;
bit adc_stopped = 1'b0;
real drive_ns [SAMPLES_MAX * 4];

task automatic load_case(string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    if ($value$plusargs("threshold=%d", run_threshold_value))
        directory = {"tests/cases/", name, $sformatf("_t%0d/", run_threshold_value)};
    for (int r = 0; r < 4; r++)
        $readmemh({directory, $sformatf("rx%0d.hex", r)}, samples, r * SAMPLES_MAX);
    $readmemh({directory, "expect.hex"}, expect_words);
    $readmemh({directory, "control.hex"}, control);
    if ($isunknown(control[0]) || $isunknown(expect_words[0])) begin
        fail({"stimulus for ", name, " is missing"});
        finish_run();
    end
    sample_count = control[0];
    if (sample_count > SAMPLES_MAX) begin
        fail("stimulus longer than the sample memory");
        finish_run();
    end
    for (int r = 0; r < 4; r++) begin
        if (control[1 + r] == 0) begin
            adc_from_core = 1'b1;
            adc_period_ns[r] = adc_core_ratio * core_period;
        end else
            adc_period_ns[r] = control[1 + r] * 1.0e-6;
        adc_first_ns[r] = control[5 + r] * 1.0e-6;
    end
    mark_count = control[9];
    for (int k = 0; k < mark_count && k < 16; k++)
        marks[k] = control[10 + k];
    release_ns = control[26] * 1.0e-3;
    for (int r = 0; r < 4; r++) begin
        first_kept[r] = control[27 + r];
        aa_table[r] = control[31 + r];
    end
    hold_time = control[35];
    event_count = control[36];
    if (event_count > EVENT_MAX) begin
        fail("reset plan longer than the bench holds");
        finish_run();
    end
    for (int k = 0; k < event_count; k++) begin
        event_kind[k] = control[37 + 3 * k];
        event_receiver[k] = control[38 + 3 * k];
        event_value[k] = control[39 + 3 * k];
    end
    load_expected();
endtask

function automatic real play_length_ns();
    return sample_count * 62.6;
endfunction

// every sample clock follows clk 1 ns late, for a functional-mode run on one clock
bit adc_follow = 1'b0;

always @(clk)
    if (adc_follow)
        adc_clk <= #(1.0) {4{clk}};

// One process per receiver: edge n of the sample clock captures sample n. The next sample is driven at the
// falling edge, and the process ends once the sample clocks stop, since every time step of its own costs a
// pass over the whole design.
task automatic adc_drive(int r);
    real edge_ns;
    real period;
    int index;
    logic [19:0] word;

    period = adc_period_ns[r];
    index = -int'($floor((PLAY_START_NS + adc_first_ns[r]) / period));
    edge_ns = PLAY_START_NS + adc_first_ns[r] + index * period;
    adc_i[r] = '0;
    adc_q[r] = '0;
    forever begin
        #(edge_ns - $realtime);
        if (adc_stopped) begin
            if (!adc_follow)
                adc_clk[r] = 1'b0;
            break;
        end
        if (!adc_follow)
            adc_clk[r] = 1'b1;
        if (index >= 0 && index < sample_count)
            played[r] = index + 1;
        #(period / 2.0);
        if (!adc_follow)
            adc_clk[r] = 1'b0;
        if (!adc_stopped) begin
            if (index + 1 >= 0 && index + 1 < sample_count) begin
                word = samples[r * SAMPLES_MAX + index + 1];
                drive_ns[r * SAMPLES_MAX + index + 1] = $realtime;
            end else
                word = '0;
            adc_i[r] = word[19:10];
            adc_q[r] = word[9:0];
        end
        if (adc_from_core)
            period = adc_core_ratio * core_period;
        else
            period = adc_period_ns[r];
        edge_ns = edge_ns + period;
        index++;
    end
endtask

initial begin
    #0;
    wait (sample_count > 0);
    fork
        adc_drive(0);
        adc_drive(1);
        adc_drive(2);
        adc_drive(3);
    join_none
end

task automatic wait_played(int index);
    wait (played[0] >= index);
endtask

task automatic wait_play_done();
    wait (played[0] >= sample_count && played[1] >= sample_count && played[2] >= sample_count && played[3] >= sample_count);
endtask

// ADC reset of one receiver, asserted now and released after its minimum of 4 sample clocks
task automatic adc_reset(int r);
    adc_rst_n[r] = 1'b0;
    #(4.0 * adc_period_ns[r] + 0.5);
    adc_rst_n[r] = 1'b1;
endtask

task automatic wait_until(real t_ns);
    if ($realtime < t_ns)
        #(t_ns - $realtime);
endtask

function automatic real edge_time(int r, int n);
    return PLAY_START_NS + adc_first_ns[r] + n * adc_period_ns[r];
endfunction

function automatic int edge_before(int r, real t_ns);
    return int'($floor((t_ns - PLAY_START_NS - adc_first_ns[r]) / adc_period_ns[r]));
endfunction

// The first sample kept after a release is the third edge after it, so the
// comparison of SNR bytes with the model needs the release well clear of every edge.
function automatic int kept_after(int r, real t_ns);
    int n;
    n = edge_before(r, t_ns);
    if (t_ns - edge_time(r, n) < 5.0 || edge_time(r, n + 1) - t_ns < 5.0)
        fail($sformatf("reset released at %0.3f ns, within 5 ns of a receiver %0d sample edge", t_ns, r));
    return n + 3;
endfunction

function automatic real planned_adc_release(int k);
    return edge_time(event_receiver[k], event_value[k]) + adc_period_ns[event_receiver[k]] / 2.0;
endfunction

function automatic real planned_adc_assert(int k);
    return planned_adc_release(k) - 4.0 * adc_period_ns[event_receiver[k]] - 0.5;
endfunction

// planned ADC reset k: the minimum length, ending half a sample period after a planned edge
task automatic adc_reset_planned(int k);
    int r;
    r = event_receiver[k];
    if (event_kind[k] != EVENT_ADC) begin
        fail($sformatf("reset plan entry %0d is not an ADC reset", k));
        return;
    end
    if ($realtime > planned_adc_assert(k))
        fail($sformatf("receiver %0d ADC reset started %0.1f ns after its planned time", r, $realtime - planned_adc_assert(k)));
    wait_until(planned_adc_assert(k));
    adc_rst_n[r] = 1'b0;
    wait_until(planned_adc_release(k));
    adc_rst_n[r] = 1'b1;
    if (kept_after(r, $realtime) != event_value[k] + 3)
        fail($sformatf("receiver %0d keeps sample %0d after its reset, planned %0d", r, kept_after(r, $realtime), event_value[k] + 3));
endtask
