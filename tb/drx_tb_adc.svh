// stimulus files
logic [19:0] samples [SAMPLES_MAX * 4];
logic [31:0] expect_words [EXPECT_MAX];
logic [31:0] control [CONTROL_MAX];

int sample_count = 0;
real adc_period_ns [4];
real adc_first_ns [4];
int mark_count = 0;
int marks [16];

// adc_period_ns follows the core clock in these runs
bit adc_from_core = 1'b0;
real adc_core_ratio = 7.0;

int played [4] = '{0, 0, 0, 0};
real drive_ns [SAMPLES_MAX * 4];

task automatic load_case(string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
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
    load_expected();
endtask

function automatic real play_length_ns();
    return sample_count * 62.6;
endfunction

// one process per receiver: edge n of the sample clock captures sample n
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
        adc_clk[r] = 1'b1;
        if (index >= 0 && index < sample_count)
            played[r] = index + 1;
        #(5.0);
        if (index + 1 >= 0 && index + 1 < sample_count) begin
            word = samples[r * SAMPLES_MAX + index + 1];
            drive_ns[r * SAMPLES_MAX + index + 1] = $realtime;
        end else
            word = '0;
        adc_i[r] = word[19:10];
        adc_q[r] = word[9:0];
        #(period / 2.0 - 5.0);
        adc_clk[r] = 1'b0;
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
