`timescale 1ns/1ps

module edge_watch #(
    parameter WIDTH = 1,
    parameter NAME = "value",
    parameter CLOCK = "clock",
    parameter MUST_CHANGE = 0
) (
    input wire             clock,
    input wire             armed,
    input wire [WIDTH-1:0] value
);

    localparam real WINDOW = 0.02;

    realtime    rise = -1.0e9;
    realtime    suspect_time = 0.0;
    realtime    suspect_after = 0.0;
    reg         suspect = 1'b0;
    reg [WIDTH-1:0] last;
    reg [WIDTH-1:0] suspect_from;
    reg [WIDTH-1:0] suspect_to;
    integer     changes = 0;
    integer     faults = 0;

    task report;
        begin
            faults = faults + 1;
            if (faults <= 3)
                $display("RESETS FAIL %0s changed at %0.3f ns, %0.3f ns after a rising edge of %0s (0x%0h to 0x%0h)",
                         NAME, suspect_time, suspect_after, CLOCK, suspect_from, suspect_to);
        end
    endtask

    // a change is a fault unless it falls within WINDOW after a rising edge of clock. A change in the
    // time step of an edge may be seen before the edge itself, so it is judged at the next edge.
    always @(value) begin
        if (armed) begin
            changes = changes + 1;
            if ($realtime - rise > WINDOW && !suspect) begin
                suspect = 1'b1;
                suspect_time = $realtime;
                suspect_after = $realtime - rise;
                suspect_from = last;
                suspect_to = value;
            end
        end
        last = value;
    end

    always @(posedge clock) begin
        if (suspect && suspect_time != $realtime)
            report;
        suspect = 1'b0;
        rise = $realtime;
    end

    always @(negedge armed) begin
        if (suspect && suspect_time != $realtime)
            report;
        suspect = 1'b0;
        if (MUST_CHANGE && changes == 0) begin
            faults = faults + 1;
            $display("RESETS FAIL %0s never changed while watched", NAME);
        end
    end

endmodule
