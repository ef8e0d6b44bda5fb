`timescale 1ps/100fs

// Unit test of ring_node and csr on unrelated clocks
module ring_tb;

    localparam int LANES = 4;
    localparam logic [31:0] ID_VALUE = {16'hA7D3, 8'd1, 8'(LANES)};

    localparam logic [7:0] ADDR_ID = 8'd0;
    localparam logic [7:0] ADDR_CTRL = 8'd1;
    localparam logic [7:0] ADDR_STATUS = 8'd2;
    localparam logic [7:0] ADDR_SC_COUNT = 8'd3;
    localparam logic [7:0] ADDR_ANCHOR_COUNT = 8'd4;
    localparam logic [7:0] ADDR_ANCHOR_LAT = 8'd5;

    localparam logic [1:0] DONE = 2'd1;
    localparam logic [1:0] IN_RESET = 2'd2;
    localparam logic [1:0] NO_REGISTER = 2'd3;

    localparam int EVENT_EST = 0;
    localparam int EVENT_RX = 1;
    localparam int EVENT_LATE = 2;
    localparam int EVENT_SC = 3;
    localparam int EVENT_ANCHOR = 4;
    localparam int EVENT_LAT = 5;

    // Clocks
    // Core edges fall on half picoseconds and ring edges on whole ones, so that no
    // two edges coincide and every sampling order below is exact.
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        #0.5;
        forever begin
            core_clk = 1'b1;
            #470;
            core_clk = 1'b0;
            #471;
        end
    end

    initial begin
        #1234;
        forever begin
            ring_clk = 1'b1;
            #4000;
            ring_clk = 1'b0;
            #4000;
        end
    end

    // Design under test
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = 8'd0;
    logic        est_frame_err = 1'b0;
    logic        rx_frame_err = 1'b0;
    logic        late_rb = 1'b0;
    logic        sc_done = 1'b0;
    logic        anchor_done = 1'b0;
    logic        anchor_lat_valid = 1'b0;
    logic [15:0] anchor_lat = 16'd0;

    wire         core_rst;
    wire         ring_rst;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;
    wire         req_toggle;
    wire         req_write;
    wire [7:0]   req_addr;
    wire [31:0]  req_wdata;
    wire         ack_toggle;
    wire [1:0]   resp_status;
    wire [31:0]  resp_rdata;
    wire         ctrl_enable;

    reset_sync u_core_reset (
        .clk(core_clk),
        .rst_n_in(rst_n),
        .rst(core_rst)
    );

    reset_sync u_ring_reset (
        .clk(ring_clk),
        .rst_n_in(ring_rst_n),
        .rst(ring_rst)
    );

    ring_node u_ring (
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .req_toggle(req_toggle),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .ack_toggle_core(ack_toggle),
        .resp_status(resp_status),
        .resp_rdata(resp_rdata)
    );

    csr #(
        .LANES(LANES)
    ) u_csr (
        .clk(core_clk),
        .core_rst(core_rst),
        .req_toggle_ring(req_toggle),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .ack_toggle(ack_toggle),
        .resp_status(resp_status),
        .resp_rdata(resp_rdata),
        .est_frame_err(est_frame_err),
        .rx_frame_err(rx_frame_err),
        .late_rb(late_rb),
        .sc_done(sc_done),
        .anchor_done(anchor_done),
        .anchor_lat_valid(anchor_lat_valid),
        .anchor_lat(anchor_lat),
        .ctrl_enable(ctrl_enable)
    );

    // Results
    int passed = 0;
    int failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s (at %0.1f ns)", what, $realtime / 1000.0);
        end
    endtask

    // Edge counters and the downstream node
    // The downstream node samples ring_out on each ring edge and keeps every burst.
    typedef struct packed {
        int          length;
        logic [63:0] bytes;
        int          first_edge;
    } burst_t;

    logic [127:0] bursts[$];
    int          ring_edge = 0;
    int          core_edge = 0;
    int          out_length = 0;
    logic [63:0] out_bytes = 64'd0;
    int          out_first = 0;
    int          last_in_edge = 0;
    event        burst_sent;

    // Control outputs must be known once both resets have acted (Icarus runs four-state),
    // and ring_out_data must be zero whenever ring_out_valid is low. The answer status
    // changes only with an access, so it counts from the first acknowledge.
    bit watch_unknown = 1'b0;
    bit answered = 1'b0;
    logic ack_last = 1'b0;
    int unknown = 0;
    int idle_data = 0;

    always @(posedge core_clk) begin
        core_edge = core_edge + 1;
        if (watch_unknown && (^{ack_toggle, ctrl_enable}) === 1'bx) begin
            unknown = unknown + 1;
        end
        if (watch_unknown && answered && (^resp_status) === 1'bx) begin
            unknown = unknown + 1;
        end
        if (watch_unknown && ack_toggle !== 1'bx && ack_last !== 1'bx && ack_toggle !== ack_last) begin
            answered = 1'b1;
        end
        ack_last = ack_toggle;
    end

    always @(posedge ring_clk) begin
        ring_edge = ring_edge + 1;
        if (watch_unknown && (^{ring_out_valid, ring_out_data, req_toggle}) === 1'bx) begin
            unknown = unknown + 1;
        end
        if (watch_unknown && !ring_out_valid && ring_out_data !== 8'd0) begin
            idle_data = idle_data + 1;
        end
        if (ring_out_valid) begin
            if (out_length == 0) begin
                out_first = ring_edge;
            end
            if (out_length < 8) begin
                out_bytes[8*out_length +: 8] = ring_out_data;
            end
            out_length = out_length + 1;
        end else if (out_length != 0) begin
            bursts.push_back({out_length, out_bytes, out_first});
            out_length = 0;
        end
    end

    // Upstream node
    // A burst's first byte is sampled at the second ring edge after the call.
    task automatic send_burst(input logic [127:0] bytes, input int length);
        for (int i = 0; i < length; i++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = bytes[8*i +: 8];
        end
        last_in_edge = ring_edge + 1;
        ->burst_sent;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
    endtask

    function automatic logic [63:0] packet(input logic [7:0] hop, input logic [7:0] command,
                                           input logic [7:0] addr, input logic [7:0] status,
                                           input logic [31:0] data);
        return {data, status, addr, command, hop};
    endfunction

    task automatic ring_wait(input int cycles);
        repeat (cycles) @(negedge ring_clk);
    endtask

    task automatic take_burst(output burst_t burst, output bit found, input int timeout);
        found = 1'b0;
        for (int i = 0; i < timeout && bursts.size() == 0; i++) begin
            @(negedge ring_clk);
        end
        if (bursts.size() != 0) begin
            burst = bursts.pop_front();
            found = 1'b1;
        end
    endtask

    task automatic expect_quiet(input int cycles, input string what);
        int seen;
        seen = 0;
        repeat (cycles) begin
            @(negedge ring_clk);
            if (ring_out_valid) begin
                seen++;
            end
        end
        check(seen == 0 && bursts.size() == 0, {what, ": nothing leaves the node"});
        bursts.delete();
    endtask

    // Master accesses
    task automatic ring_access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                               output logic [1:0] status, output logic [31:0] rdata);
        burst_t burst;
        bit     found;
        int     ack_edge;
        logic   ack_start;

        ack_start = ack_toggle;
        ack_edge = 0;
        fork
            send_burst({64'd0, packet(8'd1, {7'd0, write}, addr, 8'd0, data)}, 8);
            begin
                @(ack_toggle);
                ack_edge = ring_edge;
            end
        join_any
        take_burst(burst, found, 40);
        disable fork;
        status = 2'bxx;
        rdata = 32'hxxxx_xxxx;
        check(found, $sformatf("answer to access of register %0d arrives", addr));
        if (found) begin
            check(burst.length == 8, $sformatf("answer of register %0d is 8 bytes (%0d)", addr, burst.length));
            check(burst.bytes[23:0] == {addr, 7'd0, write, 8'd0},
                  $sformatf("answer of register %0d has hop 0, command and address (%h)", addr, burst.bytes[23:0]));
            check(burst.bytes[31:26] == 6'd0 && burst.bytes[25:24] != 2'd0,
                  $sformatf("answer of register %0d has a status code (%h)", addr, burst.bytes[31:24]));
            // The answer crosses back two ring edges after the acknowledge toggles.
            check(ack_toggle != ack_start && burst.first_edge <= ack_edge + 2 + 4,
                  $sformatf("answer of register %0d leaves within 4 ring cycles", addr));
            status = burst.bytes[25:24];
            rdata = burst.bytes[63:32];
        end
    endtask

    task automatic read_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
        logic [1:0]  status;
        logic [31:0] rdata;
        ring_access(1'b0, addr, 32'h5A5A_5A5A, status, rdata);
        check(status == DONE && rdata === expected,
              $sformatf("%s: register %0d reads %h (status %0d, data %h)", what, addr, expected, status, rdata));
    endtask

    task automatic write_expect(input logic [7:0] addr, input logic [31:0] data, input string what);
        logic [1:0]  status;
        logic [31:0] rdata;
        ring_access(1'b1, addr, data, status, rdata);
        check(status == DONE && rdata === data,
              $sformatf("%s: write of register %0d answered done (status %0d, data %h)", what, addr, status, rdata));
    endtask

    // Core events
    task automatic set_event(input int which, input logic value, input logic [15:0] latency);
        case (which)
            EVENT_EST: est_frame_err = value;
            EVENT_RX: rx_frame_err = value;
            EVENT_LATE: late_rb = value;
            EVENT_SC: sc_done = value;
            EVENT_ANCHOR: anchor_done = value;
            default: begin
                anchor_lat_valid = value;
                anchor_lat = latency;
            end
        endcase
    endtask

    task automatic core_pulse(input int which, input logic [15:0] latency);
        @(negedge core_clk);
        set_event(which, 1'b1, latency);
        @(negedge core_clk);
        set_event(which, 1'b0, 16'd0);
    endtask

    // One ring access with a core event sampled offset cycles after the csr's access edge
    // The request toggle is synchronized on core edges 1 and 2 after it changes, and the
    // access is made on edge 3, where the acknowledge toggles.
    task automatic collide(input logic write, input logic [7:0] addr, input logic [31:0] data,
                           input int which, input logic [15:0] latency, input int offset,
                           output logic [1:0] status, output logic [31:0] rdata);
        logic ack_before;
        logic ack_after;
        fork
            ring_access(write, addr, data, status, rdata);
            begin
                @(req_toggle);
                repeat (2 + offset) @(posedge core_clk);
                @(negedge core_clk);
                set_event(which, 1'b1, latency);
                @(negedge core_clk);
                set_event(which, 1'b0, 16'd0);
            end
            begin
                @(req_toggle);
                repeat (2) @(posedge core_clk);
                @(negedge core_clk);
                ack_before = ack_toggle;
                @(negedge core_clk);
                ack_after = ack_toggle;
            end
        join
        check(ack_before == req_toggle ^ 1'b1 && ack_after == req_toggle,
              "csr access falls on the third core edge after the request toggles");
    endtask

    task automatic release_ring_reset();
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
    endtask

    task automatic restore_registers();
        write_expect(ADDR_CTRL, 32'd1, "restore");
        write_expect(ADDR_STATUS, 32'hF, "restore");
        write_expect(ADDR_ANCHOR_LAT, 32'd0, "restore");
    endtask

    // Watchdog
    initial begin
        #5ms;
        check(1'b0, "watchdog: the test finished in time");
        $display("%0d passed, %0d failed", passed, failed);
        $fatal(1);
    end

    logic [1:0]  status;
    logic [31:0] rdata;
    burst_t      burst;
    bit          found;
    int          count_base;
    int          performed;
    int          refused;

    task automatic test_registers();
        $display("registers after reset");
        read_expect(ADDR_ID, ID_VALUE, "reset value");
        read_expect(ADDR_CTRL, 32'd1, "reset value");
        read_expect(ADDR_STATUS, 32'h8, "reset value");
        read_expect(ADDR_SC_COUNT, 32'd0, "reset value");
        read_expect(ADDR_ANCHOR_COUNT, 32'd0, "reset value");
        read_expect(ADDR_ANCHOR_LAT, 32'd0, "reset value");
        check(ctrl_enable == 1'b1, "ctrl_enable is 1 after reset");

        $display("register reads and writes");
        write_expect(ADDR_CTRL, 32'd0, "CTRL");
        check(ctrl_enable == 1'b0, "ctrl_enable follows CTRL.enable written 0");
        read_expect(ADDR_CTRL, 32'd0, "CTRL written 0");
        write_expect(ADDR_CTRL, 32'hFFFF_FFFF, "CTRL");
        check(ctrl_enable == 1'b1, "ctrl_enable follows CTRL.enable written 1");
        read_expect(ADDR_CTRL, 32'd1, "CTRL other bits read 0");
        write_expect(ADDR_CTRL, 32'hFFFF_FFFE, "CTRL");
        read_expect(ADDR_CTRL, 32'd0, "CTRL bit 0 only");
        write_expect(ADDR_CTRL, 32'd1, "CTRL");

        write_expect(ADDR_STATUS, 32'h8, "STATUS clears reset flag");
        read_expect(ADDR_STATUS, 32'h0, "STATUS after clearing");
        core_pulse(EVENT_EST, 16'd0);
        read_expect(ADDR_STATUS, 32'h1, "STATUS estimate framing error");
        core_pulse(EVENT_RX, 16'd0);
        read_expect(ADDR_STATUS, 32'h3, "STATUS sample framing error");
        core_pulse(EVENT_LATE, 16'd0);
        read_expect(ADDR_STATUS, 32'h7, "STATUS late RB");
        write_expect(ADDR_STATUS, 32'h5, "STATUS W1C");
        read_expect(ADDR_STATUS, 32'h2, "STATUS after clearing bits 0 and 2");
        write_expect(ADDR_STATUS, 32'hFFFF_FFF0, "STATUS W1C of unused bits");
        read_expect(ADDR_STATUS, 32'h2, "STATUS unused bits change nothing");
        write_expect(ADDR_STATUS, 32'h2, "STATUS W1C");
        read_expect(ADDR_STATUS, 32'h0, "STATUS all clear");

        repeat (5) core_pulse(EVENT_SC, 16'd0);
        read_expect(ADDR_SC_COUNT, 32'd5, "SC_COUNT counts");
        repeat (3) core_pulse(EVENT_ANCHOR, 16'd0);
        read_expect(ADDR_ANCHOR_COUNT, 32'd3, "ANCHOR_COUNT counts");
        write_expect(ADDR_SC_COUNT, 32'd77, "SC_COUNT is read-only");
        write_expect(ADDR_ANCHOR_COUNT, 32'd77, "ANCHOR_COUNT is read-only");
        write_expect(ADDR_ID, 32'd77, "ID is read-only");
        read_expect(ADDR_SC_COUNT, 32'd5, "SC_COUNT unchanged by a write");
        read_expect(ADDR_ANCHOR_COUNT, 32'd3, "ANCHOR_COUNT unchanged by a write");
        read_expect(ADDR_ID, ID_VALUE, "ID unchanged by a write");

        core_pulse(EVENT_LAT, 16'd290);
        read_expect(ADDR_ANCHOR_LAT, 32'd290, "ANCHOR_LAT first latency");
        core_pulse(EVENT_LAT, 16'd610);
        core_pulse(EVENT_LAT, 16'd300);
        read_expect(ADDR_ANCHOR_LAT, 32'd610, "ANCHOR_LAT keeps the largest");
        core_pulse(EVENT_LAT, 16'hFFFF);
        read_expect(ADDR_ANCHOR_LAT, 32'h0000_FFFF, "ANCHOR_LAT full width");
        write_expect(ADDR_ANCHOR_LAT, 32'h1234_5678, "ANCHOR_LAT");
        read_expect(ADDR_ANCHOR_LAT, 32'd0, "ANCHOR_LAT cleared by any write");
        core_pulse(EVENT_LAT, 16'd5);
        read_expect(ADDR_ANCHOR_LAT, 32'd5, "ANCHOR_LAT after clearing");
    endtask

    task automatic test_bad_addresses();
        $display("bad addresses");
        for (int i = 0; i < 4; i++) begin
            logic [7:0] addr;
            addr = (i == 0) ? 8'd6 : (i == 1) ? 8'd7 : (i == 2) ? 8'h81 : 8'hFF;
            ring_access(1'b0, addr, 32'hCAFE_0000 + i, status, rdata);
            check(status == NO_REGISTER && rdata == 32'hCAFE_0000 + i,
                  $sformatf("read of address %0d answers 3 with data unchanged", addr));
            ring_access(1'b1, addr, 32'hFFFF_FFFF, status, rdata);
            check(status == NO_REGISTER && rdata == 32'hFFFF_FFFF,
                  $sformatf("write of address %0d answers 3 with data unchanged", addr));
        end
        read_expect(ADDR_CTRL, 32'd1, "CTRL untouched by bad addresses");
        read_expect(ADDR_STATUS, 32'd0, "STATUS untouched by bad addresses");
        read_expect(ADDR_ANCHOR_LAT, 32'd5, "ANCHOR_LAT untouched by bad addresses");
    endtask

    task automatic test_forwarding();
        $display("forwarding");
        for (int i = 0; i < 5; i++) begin
            logic [7:0]  hop;
            logic [63:0] sent;
            logic [63:0] expected;
            logic        toggle_before;
            hop = (i == 0) ? 8'd2 : (i == 1) ? 8'd5 : (i == 2) ? 8'd255 : (i == 3) ? 8'd0 : 8'd128;
            sent = packet(hop, 8'd1, ADDR_CTRL, (hop == 8'd0) ? 8'd1 : 8'd0, 32'h0102_0304 * (i + 1));
            expected = sent;
            if (hop != 8'd0) begin
                expected[7:0] = hop - 8'd1;
            end
            toggle_before = req_toggle;
            send_burst({64'd0, sent}, 8);
            take_burst(burst, found, 20);
            check(found && burst.length == 8 && burst.bytes == expected,
                  $sformatf("hop %0d forwarded as %h (got %h)", hop, expected, burst.bytes));
            check(found && burst.first_edge - last_in_edge <= 4,
                  $sformatf("hop %0d leaves within 4 ring cycles (%0d)", hop, burst.first_edge - last_in_edge));
            check(req_toggle == toggle_before, $sformatf("hop %0d makes no core access", hop));
        end
        read_expect(ADDR_CTRL, 32'd1, "CTRL untouched by forwarded writes");
    endtask

    task automatic test_burst_lengths();
        $display("burst lengths");
        for (int length = 1; length <= 16; length++) begin
            if (length != 8) begin
                logic [127:0] twice;
                twice = {packet(8'd1, 8'd1, ADDR_CTRL, 8'd0, 32'd0), packet(8'd1, 8'd1, ADDR_CTRL, 8'd0, 32'd0)};
                send_burst(twice, length);
                expect_quiet(14, $sformatf("%0d-byte burst dropped", length));
                read_expect(ADDR_CTRL, 32'd1, $sformatf("CTRL untouched by a %0d-byte burst", length));
            end
        end
        send_burst({64'd0, packet(8'd3, 8'd0, ADDR_ID, 8'd0, 32'd0)}, 9);
        expect_quiet(14, "9-byte forward burst dropped");
        send_burst({64'd0, packet(8'd3, 8'd0, ADDR_ID, 8'd0, 32'd0)}, 5);
        send_burst({64'd0, packet(8'd3, 8'd0, ADDR_ID, 8'd0, 32'd0)}, 8);
        take_burst(burst, found, 20);
        check(found && burst.length == 8 && burst.bytes == packet(8'd2, 8'd0, ADDR_ID, 8'd0, 32'd0),
              "whole packet after a truncated one is forwarded");
    endtask

    task automatic test_held_packets();
        $display("packets arriving while one is held");
        // The second packet starts while the node issues the request, then while it
        // waits for the answer, then while it sends the answer.
        ring_access(1'b0, ADDR_ANCHOR_COUNT, 32'd0, status, rdata);
        count_base = rdata;
        for (int gap = 1; gap <= 5; gap += 2) begin
            fork
                ring_access(1'b0, ADDR_ANCHOR_COUNT, 32'hFFFF_FFFF, status, rdata);
                begin
                    @(burst_sent);
                    ring_wait(gap);
                    send_burst({64'd0, packet(8'd1, 8'd1, ADDR_CTRL, 8'd0, 32'd0)}, 8);
                end
            join
            check(status == DONE && rdata == count_base,
                  $sformatf("held access answered intact (second packet after a gap of %0d)", gap));
            expect_quiet(20, $sformatf("packet arriving during a core access dropped (gap %0d)", gap));
            read_expect(ADDR_CTRL, 32'd1, "CTRL untouched by the dropped packet");
        end

        // A forwarded packet is held until its last byte is on ring_out. The first byte
        // of another packet is taken from the edge at which that last byte is sampled,
        // which is 10 edges after the held packet's last byte came in.
        for (int first = 9; first <= 11; first++) begin
            int held_last;
            send_burst({64'd0, packet(8'd6, 8'd0, ADDR_ID, 8'd0, 32'd0)}, 8);
            held_last = last_in_edge;
            ring_wait(first - 2);
            send_burst({64'd0, packet(8'd3, 8'd0, ADDR_ID, 8'd0, 32'd0)}, 8);
            check(last_in_edge - 7 == held_last + first, "second packet starts on the intended edge");
            take_burst(burst, found, 20);
            check(found && burst.bytes[7:0] == 8'd5 && burst.first_edge + 7 == held_last + 10,
                  $sformatf("held packet forwarded, last byte sampled %0d edges after its own", 10));
            take_burst(burst, found, 20);
            if (first < 10) begin
                check(!found, $sformatf("packet starting %0d edges after the held one is dropped", first));
            end else begin
                check(found && burst.bytes[7:0] == 8'd2,
                      $sformatf("packet starting %0d edges after the held one is forwarded", first));
            end
        end
        expect_quiet(4, "held-packet cases");
    endtask

    task automatic test_collisions();
        $display("event collisions");
        // STATUS: an event on the clear's edge keeps the flag
        for (int offset = -1; offset <= 1; offset++) begin
            collide(1'b1, ADDR_STATUS, 32'h2, EVENT_RX, 16'd0, offset, status, rdata);
            check(status == DONE, "W1C write answered");
            read_expect(ADDR_STATUS, (offset < 0) ? 32'h0 : 32'h2,
                        $sformatf("STATUS flag set %0d cycles from its clear", offset));
            write_expect(ADDR_STATUS, 32'hF, "clear flags");
        end

        // SC_COUNT and ANCHOR_COUNT: a read on the advance edge returns the old count
        for (int offset = -1; offset <= 1; offset++) begin
            ring_access(1'b0, ADDR_SC_COUNT, 32'd0, status, rdata);
            count_base = rdata;
            collide(1'b0, ADDR_SC_COUNT, 32'd0, EVENT_SC, 16'd0, offset, status, rdata);
            check(status == DONE && rdata == count_base + ((offset < 0) ? 1 : 0),
                  $sformatf("SC_COUNT read %0d cycles from an advance gives %0d (got %0d)",
                            offset, count_base + ((offset < 0) ? 1 : 0), rdata));
            read_expect(ADDR_SC_COUNT, count_base + 1, "SC_COUNT after the advance");

            ring_access(1'b0, ADDR_ANCHOR_COUNT, 32'd0, status, rdata);
            count_base = rdata;
            collide(1'b0, ADDR_ANCHOR_COUNT, 32'd0, EVENT_ANCHOR, 16'd0, offset, status, rdata);
            check(status == DONE && rdata == count_base + ((offset < 0) ? 1 : 0),
                  $sformatf("ANCHOR_COUNT read %0d cycles from an advance", offset));
            read_expect(ADDR_ANCHOR_COUNT, count_base + 1, "ANCHOR_COUNT after the advance");
        end

        // ANCHOR_LAT: a write on the edge of a new latency leaves the new latency
        for (int offset = -1; offset <= 1; offset++) begin
            core_pulse(EVENT_LAT, 16'd600);
            collide(1'b1, ADDR_ANCHOR_LAT, 32'd0, EVENT_LAT, 16'd123, offset, status, rdata);
            check(status == DONE, "ANCHOR_LAT write answered");
            read_expect(ADDR_ANCHOR_LAT, (offset < 0) ? 32'd0 : 32'd123,
                        $sformatf("ANCHOR_LAT cleared %0d cycles from a new smaller latency", offset));
            core_pulse(EVENT_LAT, 16'd100);
            collide(1'b1, ADDR_ANCHOR_LAT, 32'd0, EVENT_LAT, 16'd700, offset, status, rdata);
            read_expect(ADDR_ANCHOR_LAT, (offset < 0) ? 32'd0 : 32'd700,
                        $sformatf("ANCHOR_LAT cleared %0d cycles from a new larger latency", offset));
        end
        write_expect(ADDR_ANCHOR_LAT, 32'd0, "clear ANCHOR_LAT");
    endtask

    task automatic test_core_reset();
        $display("core reset");
        write_expect(ADDR_CTRL, 32'd0, "CTRL before core reset");
        core_pulse(EVENT_SC, 16'd0);
        core_pulse(EVENT_LAT, 16'd400);
        @(negedge core_clk);
        rst_n = 1'b0;
        fork
            repeat (40) core_pulse(EVENT_SC, 16'd0);
            repeat (40) core_pulse(EVENT_EST, 16'd0);
            repeat (40) core_pulse(EVENT_LAT, 16'd900);
        join
        ring_access(1'b0, ADDR_ID, 32'h1357_9BDF, status, rdata);
        check(status == IN_RESET && rdata == 32'h1357_9BDF, "read in core reset answers 2 with data unchanged");
        ring_access(1'b1, ADDR_CTRL, 32'd0, status, rdata);
        check(status == IN_RESET && rdata == 32'd0, "write in core reset answers 2");
        ring_access(1'b0, 8'd200, 32'h0000_00C8, status, rdata);
        check(status == IN_RESET && rdata == 32'h0000_00C8, "bad address in core reset answers 2");
        send_burst({64'd0, packet(8'd7, 8'd0, ADDR_ID, 8'd0, 32'd0)}, 8);
        take_burst(burst, found, 20);
        check(found && burst.bytes == packet(8'd6, 8'd0, ADDR_ID, 8'd0, 32'd0), "ring forwards during core reset");
        check(ctrl_enable == 1'b1, "ctrl_enable returns to 1 in core reset");

        // Release so that edge 2 of the release samples one set of events and edge 3 another
        @(negedge core_clk);
        rst_n = 1'b1;
        @(posedge core_clk);
        @(negedge core_clk);
        est_frame_err = 1'b1;
        sc_done = 1'b1;
        @(negedge core_clk);
        est_frame_err = 1'b0;
        late_rb = 1'b1;
        anchor_done = 1'b1;
        @(negedge core_clk);
        late_rb = 1'b0;
        sc_done = 1'b0;
        anchor_done = 1'b0;
        read_expect(ADDR_ID, ID_VALUE, "after core reset");
        read_expect(ADDR_CTRL, 32'd1, "after core reset");
        read_expect(ADDR_STATUS, 32'hC, "events from edge 3 after core reset");
        read_expect(ADDR_SC_COUNT, 32'd1, "events from edge 3 after core reset");
        read_expect(ADDR_ANCHOR_COUNT, 32'd1, "events from edge 3 after core reset");
        read_expect(ADDR_ANCHOR_LAT, 32'd0, "after core reset");
        write_expect(ADDR_STATUS, 32'hF, "clear flags");
    endtask

    task automatic test_core_reset_sweep();
        // Release the core reset around the moment a write of CTRL reaches the csr.
        // The write is made exactly when edge 3 of the release comes no later than the
        // access edge, and status 2 always means that no write was made.
        performed = 0;
        refused = 0;
        for (int delay = 125; delay < 8000; delay += 250) begin
            int   release_edge;
            int   request_edge;
            logic expect_done;
            @(negedge core_clk);
            rst_n = 1'b0;
            repeat (6) @(negedge core_clk);
            fork
                ring_access(1'b1, ADDR_CTRL, 32'd0, status, rdata);
                begin
                    @(burst_sent);
                    do @(negedge ring_clk); while (ring_edge != last_in_edge + 1);
                    #(delay);
                    rst_n = 1'b1;
                    release_edge = core_edge + 1;
                end
                begin
                    @(req_toggle);
                    request_edge = core_edge + 1;
                end
            join
            expect_done = (release_edge <= request_edge);
            check(status == (expect_done ? DONE : IN_RESET),
                  $sformatf("release %0d ps from the request: status %0d", delay - 4000, status));
            ring_wait(2);
            read_expect(ADDR_CTRL, (status == DONE) ? 32'd0 : 32'd1,
                        $sformatf("CTRL written only when answered done (release %0d ps)", delay - 4000));
            if (status == DONE) begin
                performed++;
                write_expect(ADDR_CTRL, 32'd1, "restore CTRL");
            end else begin
                refused++;
            end
        end
        check(performed > 0 && refused > 0,
              $sformatf("release sweep saw both outcomes (%0d done, %0d refused)", performed, refused));
        write_expect(ADDR_STATUS, 32'hF, "clear flags");
    endtask

    task automatic test_ring_reset();
        $display("ring reset");
        // Alone and idle: the core keeps its registers
        write_expect(ADDR_CTRL, 32'd0, "before ring reset");
        core_pulse(EVENT_LATE, 16'd0);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        fork
            repeat (30) core_pulse(EVENT_SC, 16'd0);
            ring_wait(3);
        join
        release_ring_reset();
        ring_wait(3);
        read_expect(ADDR_CTRL, 32'd0, "CTRL kept through ring reset");
        read_expect(ADDR_STATUS, 32'h4, "STATUS kept through ring reset");
        write_expect(ADDR_CTRL, 32'd1, "restore CTRL");
        write_expect(ADDR_STATUS, 32'hF, "clear flags");

        // A ring reset after a write must not repeat it. A request toggle left at 1 is
        // taken back by the reset, which the core answers as a read of ID.
        if (req_toggle == 1'b1) begin
            read_expect(ADDR_ID, ID_VALUE, "leave the request toggle at 0");
        end
        write_expect(ADDR_ANCHOR_LAT, 32'd0, "last write before ring reset");
        core_pulse(EVENT_LAT, 16'd77);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_wait(4);
        check(req_toggle == 1'b0 && resp_status == DONE && resp_rdata == ID_VALUE,
              "ring reset leaves a read of ID behind");
        release_ring_reset();
        ring_wait(3);
        read_expect(ADDR_ANCHOR_LAT, 32'd77, "write not repeated by the ring reset");
    endtask

    task automatic test_ring_reset_first_bytes();
        // First bytes after the ring reset. Edge 1 samples ring_rst_n high. A burst that
        // starts on edge 2 runs across the end of the reset and is ignored; one that
        // starts on edge 3 after a low edge 2 is taken.
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_wait(3);
        release_ring_reset();
        send_burst({64'd0, packet(8'd1, 8'd1, ADDR_CTRL, 8'd0, 32'd0)}, 8);
        expect_quiet(12, "burst across the end of the ring reset ignored");
        read_expect(ADDR_CTRL, 32'd1, "burst across the end of the ring reset makes no access");

        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_wait(3);
        release_ring_reset();
        ring_wait(1);
        read_expect(ADDR_ID, ID_VALUE, "access starting on edge 3 after the ring reset");

        // A 9-byte burst from edge 2 leaves exactly 8 bytes after the reset, and they
        // form a well-made write; the node must still ignore them.
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_wait(3);
        release_ring_reset();
        send_burst({56'd0, packet(8'd1, 8'd1, ADDR_CTRL, 8'd0, 32'd0), 8'd1}, 9);
        expect_quiet(12, "overlong burst across the end of the ring reset ignored");
        read_expect(ADDR_CTRL, 32'd1, "overlong burst across the end of the ring reset makes no access");
    endtask

    task automatic test_ring_reset_send();
        // Reset in the middle of an outgoing burst: the burst is cut short, so the next
        // node drops it, and the node sends nothing more.
        send_burst({64'd0, packet(8'd9, 8'd0, 8'd77, 8'd0, 32'hA1B2_C3D4)}, 8);
        ring_wait(4);
        ring_rst_n = 1'b0;
        ring_wait(4);
        release_ring_reset();
        take_burst(burst, found, 12);
        check(found && burst.length < 8, $sformatf("ring reset cuts the outgoing burst (%0d bytes)", burst.length));
        expect_quiet(12, "nothing more after the cut burst");
    endtask

    task automatic test_dr4();
        // DR-4: ring reset during byte 2 of a write to the next node, released in the middle
        // of a later write to this node. Neither write takes effect and nothing is forwarded.
        core_pulse(EVENT_LAT, 16'd88);
        fork
            send_burst({64'd0, packet(8'd2, 8'd1, ADDR_CTRL, 8'd0, 32'd0)}, 8);
            begin
                ring_wait(2);
                ring_rst_n = 1'b0;
            end
        join
        ring_wait(1);
        fork
            send_burst({64'd0, packet(8'd1, 8'd1, ADDR_ANCHOR_LAT, 8'd0, 32'd0)}, 8);
            begin
                ring_wait(2);
                ring_rst_n = 1'b1;
            end
        join
        send_burst({64'd0, packet(8'd1, 8'd1, ADDR_CTRL, 8'd0, 32'd0)}, 3);
        expect_quiet(16, "DR-4: nothing forwarded or answered");
        read_expect(ADDR_ID, ID_VALUE, "DR-4 read back");
        read_expect(ADDR_CTRL, 32'd1, "DR-4 read back");
        read_expect(ADDR_STATUS, 32'h0, "DR-4 read back");
        read_expect(ADDR_ANCHOR_LAT, 32'd88, "DR-4 read back");
        ring_access(1'b0, ADDR_SC_COUNT, 32'd0, status, rdata);
        count_base = rdata;
        read_expect(ADDR_SC_COUNT, count_base, "DR-4 read back");
        write_expect(ADDR_CTRL, 32'd0, "DR-4 intended write");
        read_expect(ADDR_CTRL, 32'd0, "DR-4 intended write");
        send_burst({64'd0, packet(8'd2, 8'd1, ADDR_CTRL, 8'd0, 32'd1)}, 8);
        take_burst(burst, found, 20);
        check(found && burst.bytes == packet(8'd1, 8'd1, ADDR_CTRL, 8'd0, 32'd1), "DR-4 forwarding resumes");
        restore_registers();
    endtask

    task automatic test_ring_reset_wait();
        // Ring reset while the node waits for the core: the access is made once, no
        // answer leaves, and the node works again after the reset.
        fork
            send_burst({64'd0, packet(8'd1, 8'd1, ADDR_CTRL, 8'd0, 32'd0)}, 8);
            begin
                @(req_toggle);
                @(negedge ring_clk);
                ring_rst_n = 1'b0;
            end
        join
        expect_quiet(6, "ring reset during a core access drops the answer");
        release_ring_reset();
        ring_wait(3);
        read_expect(ADDR_CTRL, 32'd0, "access made once before the ring reset");
        restore_registers();
    endtask

    initial begin
        // Power-up with both resets
        repeat (4) @(negedge ring_clk);
        rst_n = 1'b1;
        release_ring_reset();
        ring_wait(4);
        watch_unknown = 1'b1;

        test_registers();
        test_bad_addresses();
        test_forwarding();
        test_burst_lengths();
        test_held_packets();
        test_collisions();
        test_core_reset();
        test_core_reset_sweep();
        test_ring_reset();
        test_ring_reset_first_bytes();
        test_ring_reset_send();
        test_dr4();
        test_ring_reset_wait();

        expect_quiet(4, "end of test");
        check(unknown == 0, $sformatf("control outputs known after reset (%0d unknown)", unknown));
        check(idle_data == 0, $sformatf("ring_out_data is zero between bursts (%0d nonzero)", idle_data));
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
