// Bench for the filter product against the model's vectors, with its own channel-estimate memory
module fp_tb;

    localparam MAX_CASES = 512;
    localparam MAX_LATENCY = 148;

    reg clk = 1'b0;
    always #470 clk = ~clk;

    // Vectors: {gap, tag, v_exp, sinr, v_mant} per case, then 16 memory words and 16 bank words
    reg [683:0] loads [0:MAX_CASES-1];
    reg [127:0] estimate_words [0:16*MAX_CASES-1];
    reg [127:0] bank_words [0:16*MAX_CASES-1];
    string      case_dir;
    int         case_count;

    initial begin
        if (!$value$plusargs("cases=%s", case_dir)) begin
            case_dir = ".";
        end
        for (int i = 0; i < MAX_CASES; i++) begin
            loads[i] = '1;
        end
        $readmemh({case_dir, "/fp_loads.hex"}, loads);
        $readmemh({case_dir, "/fp_hmem.hex"}, estimate_words);
        $readmemh({case_dir, "/fp_banks.hex"}, bank_words);
        case_count = 0;
        while (case_count < MAX_CASES && loads[case_count] != '1) begin
            case_count++;
        end
    end

    // Device under test
    reg          rst = 1'b1;
    reg          load = 1'b0;
    reg  [2:0]   v_tag = 3'd0;
    reg  [31:0]  v_exp = 32'd0;
    reg  [575:0] v_mant = 576'd0;
    reg  [63:0]  sinr = 64'd0;
    wire         hmem_ren;
    wire [5:0]   hmem_raddr;
    reg  [127:0] hmem_rdata = 128'd0;
    wire         fbank_wen;
    wire         fbank_parity;
    wire [5:0]   fbank_waddr;
    wire [127:0] fbank_wdata;
    wire         done;
    wire [3:0]   done_copy;
    wire [7:0]   done_tag;
    wire         busy;

    filter_product u_fp (
        .clk(clk),
        .rst(rst),
        .scan_en(1'b0),
        .load(load),
        .v_tag(v_tag),
        .v_exp(v_exp),
        .v_mant(v_mant),
        .sinr(sinr),
        .hmem_ren(hmem_ren),
        .hmem_raddr(hmem_raddr),
        .hmem_rdata(hmem_rdata),
        .fbank_wen(fbank_wen),
        .fbank_parity(fbank_parity),
        .fbank_waddr(fbank_waddr),
        .fbank_wdata(fbank_wdata),
        .done(done),
        .done_copy(done_copy),
        .done_tag(done_tag),
        .busy(busy)
    );

    // Channel-estimate memory: data one cycle after the read enable, noise otherwise
    reg [127:0] hmem [0:63];

    always @(posedge clk) begin
        if (hmem_ren) begin
            hmem_rdata <= hmem[hmem_raddr];
        end else begin
            hmem_rdata <= {$urandom, $urandom, $urandom, $urandom};
        end
    end

    // Checker, sampling the outputs just before each rising edge
    // Every ANCHOR_FATES-th case is cut short by a reset, and another by the next load.
    localparam ANCHOR_FATES = 17;
    localparam FATE_RESET = 5;
    localparam FATE_RELOAD = 11;

    int  cycle = 0;
    int  passed = 0;
    int  failed = 0;
    int  reported = 0;
    int  current = -1;
    int  next_case = -1;
    int  load_cycle = 0;
    int  writes = 0;
    int  errors = 0;
    int  cut = 0;
    int  longest = 0;
    int  shortest = 1000;
    reg  cut_expected = 1'b0;
    reg  [15:0] written = 16'd0;
    reg  [2:0]  current_tag = 3'd0;

    task automatic note(input string message);
        errors++;
        if (reported < 12) begin
            $display("FAIL cycle %0d case %0d: %s", cycle, current, message);
            reported++;
        end
    endtask

    task automatic close_anchor();
        if (current >= 0) begin
            if (cut_expected) begin
                cut++;
            end else begin
                note("anchor cut short");
                failed++;
            end
        end
        current = -1;
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst && done_copy !== {4{done}}) begin
            note($sformatf("done copies %b with done %b", done_copy, done));
        end
        if (current >= 0) begin
            if (hmem_ren && hmem_raddr[5:4] != current_tag[1:0]) begin
                note($sformatf("read of word %0d outside slot %0d", hmem_raddr, current_tag[1:0]));
            end
            if (!busy && cycle > load_cycle) begin
                note("busy low before done");
            end
            if (fbank_wen) begin
                writes++;
                if (fbank_parity != current_tag[0] || fbank_waddr[5:4] != current_tag[2:1]) begin
                    note($sformatf("write to parity %0d word %0d", fbank_parity, fbank_waddr));
                end else if (written[fbank_waddr[3:0]]) begin
                    note($sformatf("word %0d written twice", fbank_waddr));
                end else if (fbank_wdata !== bank_words[16*current + int'(fbank_waddr[3:0])]) begin
                    note($sformatf("word %0d: got %h expected %h", fbank_waddr, fbank_wdata,
                        bank_words[16*current + int'(fbank_waddr[3:0])]));
                end
                written[fbank_waddr[3:0]] = 1'b1;
            end
            if (done) begin
                int latency;
                latency = cycle - load_cycle;
                longest = latency > longest ? latency : longest;
                shortest = latency < shortest ? latency : shortest;
                if (!fbank_wen || writes != 16 || written != 16'hffff) begin
                    note($sformatf("done with %0d words written, wen %0d", writes, fbank_wen));
                end
                if (done_tag != {4{current_tag[1:0]}}) begin
                    note($sformatf("done_tag %0h", done_tag));
                end
                if (latency > MAX_LATENCY) begin
                    note($sformatf("done %0d cycles after load", latency));
                end
                if (cut_expected) begin
                    note("done from an anchor that should have been cut short");
                end
                if (errors == 0) begin
                    passed++;
                end else begin
                    failed++;
                end
                current = -1;
            end else if (cycle - load_cycle > 400) begin
                note("no done");
                failed++;
                current = -1;
            end
        end else if (fbank_wen || done || hmem_ren || busy) begin
            failed++;
            if (reported < 12) begin
                $display("FAIL cycle %0d: activity with no anchor loaded", cycle);
                reported++;
            end
        end
        if (rst) begin
            close_anchor();
        end else if (load) begin
            close_anchor();
            current = next_case;
            current_tag = v_tag;
            cut_expected = (next_case % ANCHOR_FATES) == FATE_RESET || (next_case % ANCHOR_FATES) == FATE_RELOAD;
            load_cycle = cycle;
            writes = 0;
            errors = 0;
            written = 16'd0;
        end
    end

    // Driver, changing inputs at falling edges
    task automatic scramble_inputs();
        v_tag = 3'($urandom);
        for (int i = 0; i < 18; i++) begin
            v_mant[32*i +: 32] = $urandom;
        end
        v_exp = $urandom;
        sinr = {$urandom, $urandom};
    endtask

    initial begin
        reg [683:0] record;
        int         gap;
        int         slot;
        int         fate;
        int         cut_after;
        #1;
        if (case_count == 0) begin
            $display("0 passed, 1 failed");
            $fatal(1, "no vectors");
        end
        for (int i = 0; i < 64; i++) begin
            hmem[i] = {$urandom, $urandom, $urandom, $urandom};
        end
        scramble_inputs();
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (3) @(negedge clk);
        fate = 0;
        for (int index = 0; index < case_count; index++) begin
            record = loads[index];
            gap = int'(record[683:675]);
            slot = int'(record[673:672]);
            // A reloaded anchor is still running; any other has finished
            if (fate != FATE_RELOAD) begin
                while (current >= 0) begin
                    @(negedge clk);
                end
                repeat (gap) @(negedge clk);
            end
            for (int a = 0; a < 16; a++) begin
                hmem[16*slot + a] = estimate_words[16*index + a];
            end
            fate = index % ANCHOR_FATES;
            cut_after = 3 + (index * 29) % 130;
            load = 1'b1;
            next_case = index;
            v_tag = record[674:672];
            v_exp = record[671:640];
            sinr = record[639:576];
            v_mant = record[575:0];
            @(negedge clk);
            load = 1'b0;
            // V, its exponents and the SINRs are copied two cycles after load; the
            // array holds them until its next done
            repeat (2) @(negedge clk);
            scramble_inputs();
            // Other slots keep changing while the anchor is read
            for (int step = 0; current == index || step == 0; step++) begin
                if (fate == FATE_RESET && step == cut_after) begin
                    rst = 1'b1;
                    @(negedge clk);
                    rst = 1'b0;
                end
                if (fate == FATE_RELOAD && step == cut_after) begin
                    break;
                end
                hmem[16*((slot + 1 + $urandom_range(2)) % 4) + $urandom_range(15)] = {$urandom, $urandom, $urandom, $urandom};
                @(negedge clk);
            end
        end
        repeat (200) @(negedge clk);
        $display("latency from load to done: %0d to %0d cycles", shortest, longest);
        $display("%0d anchors cut short by a reset or a new load", cut);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed + cut != case_count) begin
            $fatal(1, "filter product bench failed");
        end
        $finish;
    end

endmodule
