// AXI4-Lite host
longint axil_edges = 0;
bit aw_fire, w_fire, b_fire, ar_fire, r_fire;
logic [1:0] b_fire_resp;
logic [1:0] r_fire_resp;
logic [31:0] r_fire_data;

typedef struct packed {
    logic [1:0] resp;
    logic [31:0] data;
} response_t;

response_t b_queue [$];
response_t r_queue [$];
int writes_open = 0;
int reads_open = 0;
int aw_taken = 0;
int w_taken = 0;
int aw_handshakes = 0;
int ar_handshakes = 0;

// back-pressure: cycles for which the host holds bready or rready low once a response shows
int b_hold = 0;
int r_hold = 0;
int b_hold_left = 0;
int r_hold_left = 0;

bit b_seen_waiting = 1'b0;
bit r_seen_waiting = 1'b0;
logic [1:0] b_waiting_resp;
logic [1:0] r_waiting_resp;
logic [31:0] r_waiting_data;

// cycles for which rst_n or s_axil_aresetn has been low at a sample
int core_reset_samples = 0;
int axil_reset_samples = 0;

always @(posedge axil_clk)
    axil_edges <= axil_edges + 1;

// The host drives 1 ns after each axil_clk edge and samples at the core falling
// edge before the next one, where no flop of either domain switches. A flag
// sampled there means that its handshake happens at the following edge.
always @(negedge clk) begin
    if (!axil_clk) begin
        // back-pressure is decided here, before the handshakes are sampled, to avoid a time step of its own
        if (b_hold_left > 0 && s_axil_bvalid) begin
            s_axil_bready = 1'b0;
            b_hold_left--;
        end else
            s_axil_bready = 1'b1;
        if (r_hold_left > 0 && s_axil_rvalid) begin
            s_axil_rready = 1'b0;
            r_hold_left--;
        end else
            s_axil_rready = 1'b1;

        aw_fire = s_axil_awvalid && s_axil_awready;
        w_fire = s_axil_wvalid && s_axil_wready;
        ar_fire = s_axil_arvalid && s_axil_arready;
        b_fire = s_axil_bvalid && s_axil_bready;
        r_fire = s_axil_rvalid && s_axil_rready;
        if (aw_fire)
            aw_handshakes++;
        if (ar_fire)
            ar_handshakes++;
        b_fire_resp = s_axil_bresp;
        r_fire_resp = s_axil_rresp;
        r_fire_data = s_axil_rdata;

        axil_reset_samples = s_axil_aresetn ? 0 : axil_reset_samples + 1;

        // readies stay low while either reset is active
        if ((axil_reset_samples > 1 || core_reset_samples > 4) && (s_axil_awready || s_axil_wready || s_axil_arready))
            fail($sformatf("AXI4-Lite ready high during reset (aw %0b w %0b ar %0b)", s_axil_awready, s_axil_wready, s_axil_arready));

        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}) && rst_n && s_axil_aresetn)
            fail("AXI4-Lite control output unknown");

        // a response, once shown, holds until taken
        if (b_seen_waiting && s_axil_aresetn && (!s_axil_bvalid || s_axil_bresp !== b_waiting_resp))
            fail("B response changed or dropped before bready");
        if (r_seen_waiting && s_axil_aresetn && (!s_axil_rvalid || s_axil_rresp !== r_waiting_resp || s_axil_rdata !== r_waiting_data))
            fail("R response changed or dropped before rready");
        b_seen_waiting = s_axil_bvalid && !s_axil_bready && s_axil_aresetn;
        r_seen_waiting = s_axil_rvalid && !s_axil_rready && s_axil_aresetn;
        b_waiting_resp = s_axil_bresp;
        r_waiting_resp = s_axil_rresp;
        r_waiting_data = s_axil_rdata;

        if (!s_axil_aresetn) begin
            writes_open = 0;
            reads_open = 0;
            aw_taken = 0;
            w_taken = 0;
            b_queue.delete();
            r_queue.delete();
        end else begin
            if (aw_fire)
                aw_taken++;
            if (w_fire)
                w_taken++;
            while (aw_taken > 0 && w_taken > 0) begin
                aw_taken--;
                w_taken--;
                writes_open++;
            end
            if (ar_fire)
                reads_open++;
            if (b_fire) begin
                if (writes_open == 0)
                    fail($sformatf("B response %0b with no write outstanding", s_axil_bresp));
                else
                    writes_open--;
                b_queue.push_back('{resp: s_axil_bresp, data: 32'd0});
            end
            if (r_fire) begin
                if (reads_open == 0)
                    fail($sformatf("R response %0b data %08x with no read outstanding", s_axil_rresp, s_axil_rdata));
                else
                    reads_open--;
                r_queue.push_back('{resp: s_axil_rresp, data: s_axil_rdata});
            end
        end
    end
end

task automatic axil_step();
    @(posedge axil_clk);
    #1;
endtask

task automatic axil_wait_response(ref response_t queue [$], output response_t response, output bit got, input int timeout);
    got = 1'b0;
    for (int cycle = 0; cycle < timeout; cycle++) begin
        if (!s_axil_aresetn)
            return;
        if (queue.size() > 0) begin
            response = queue.pop_front();
            got = 1'b1;
            return;
        end
        axil_step();
    end
endtask

// a write whose address and data start aw_delay and w_delay cycles after the first edge
task automatic axil_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int aw_delay, input int w_delay, output logic [1:0] resp, output bit got);
    bit aw_done;
    bit w_done;
    response_t response;
    int cycle;

    aw_done = 1'b0;
    w_done = 1'b0;
    got = 1'b0;
    resp = 2'bxx;
    cycle = 0;
    axil_step();
    while (!(aw_done && w_done)) begin
        if (!s_axil_aresetn) begin
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
            return;
        end
        if (cycle == aw_delay) begin
            s_axil_awaddr = address;
            s_axil_awvalid = 1'b1;
        end
        if (cycle == w_delay) begin
            s_axil_wdata = data;
            s_axil_wstrb = strobe;
            s_axil_wvalid = 1'b1;
        end
        axil_step();
        cycle++;
        if (aw_fire && s_axil_awvalid) begin
            s_axil_awvalid = 1'b0;
            aw_done = 1'b1;
        end
        if (w_fire && s_axil_wvalid) begin
            s_axil_wvalid = 1'b0;
            w_done = 1'b1;
        end
        if (cycle > 400) begin
            fail($sformatf("write to %03x not accepted", address));
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
            return;
        end
    end
    axil_wait_response(b_queue, response, got, 400);
    resp = response.resp;
endtask

task automatic axil_read_timed(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                               output bit got);
    response_t response;
    int cycle;

    got = 1'b0;
    data = 'x;
    resp = 2'bxx;
    axil_step();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    cycle = 0;
    do begin
        axil_step();
        cycle++;
        if (!s_axil_aresetn) begin
            s_axil_arvalid = 1'b0;
            return;
        end
        if (cycle > 400) begin
            fail($sformatf("read of %03x not accepted", address));
            s_axil_arvalid = 1'b0;
            return;
        end
    end while (!ar_fire);
    s_axil_arvalid = 1'b0;
    axil_wait_response(r_queue, response, got, 400);
    data = response.data;
    resp = response.resp;
endtask

task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected = OKAY,
                          input logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    bit got;
    axil_write_timed(address, data, strobe, 0, 0, resp, got);
    if (!got)
        fail($sformatf("write to %03x got no response", address));
    else if (resp !== expected)
        fail($sformatf("write to %03x answered %02b, expected %02b", address, resp, expected));
endtask

task automatic axil_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] resp;
    bit got;
    axil_read_timed(address, data, resp, got);
    if (!got)
        fail($sformatf("read of %03x got no response", address));
    else if (resp !== expected)
        fail($sformatf("read of %03x answered %02b, expected %02b", address, resp, expected));
endtask

task automatic axil_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) !== (value & mask))
        fail($sformatf("register %03x reads %08x, expected %08x (mask %08x)", address, data, value, mask));
endtask

function automatic logic [11:0] window(int partition, logic [7:0] offset);
    return 12'(((partition + 1) << 8) | offset);
endfunction

task automatic configure();
    axil_expect(TOP_ID, TOP_ID_VALUE);
    for (int k = 0; k < 4; k++)
        axil_write(CRC_INIT + 12'(4 * k), {8'd0, CRC_INIT_VALUE[k]});
    for (int m = 0; m < 8; m++)
        axil_write(TOP_CHAN_INDEX + 12'(4 * m), {26'd0, CHANNEL_INDEX[m]});
    if (hold_time != 0)
        axil_write(HOLD_TIME, hold_time);
    axil_write(TOP_CTRL, 32'd1);
    for (int n = 0; n < 4; n++) begin
        axil_expect(window(n, RX_ID), RX_ID_VALUE);
        for (int k = 0; k < 4; k++)
            axil_write(window(n, AA_BASE + 8'(4 * k)), aa_table[k]);
        axil_write(window(n, AA_ENABLE), 32'hF);
        if (run_threshold_value >= 0)
            axil_write(window(n, AA_THRESHOLD), 32'(run_threshold_value));
        for (int m = 0; m < 8; m++)
            axil_write(window(n, CHAN_INDEX + 8'(4 * m)), {26'd0, CHANNEL_INDEX[m]});
        axil_write(window(n, RX_CTRL), 32'h0000_FF01);
    end
endtask

task automatic read_partition_counts(logic [7:0] offset, output logic [31:0] counts [4]);
    for (int n = 0; n < 4; n++)
        axil_read(window(n, offset), counts[n]);
endtask
