module tb_lane_pair;
    localparam int MAX_RECORDS = 1 << 18;
    localparam int MAX_ENTRIES = 1 << 18;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    int lockstep, wait_limit, factor_limit;
    initial begin
        if (!$value$plusargs("lockstep=%d", lockstep)) lockstep = 0;
        if (!$value$plusargs("wait_limit=%d", wait_limit)) wait_limit = 33;
        if (!$value$plusargs("factor_limit=%d", factor_limit)) factor_limit = 70;
    end

    lane_divider_pkg::divide_request_t [1:0] divide_request;
    lane_divider_pkg::divide_reply_t   [1:0] divide_reply;

    lane_divider #(.PORTS(2)) divider (.clk, .rst_n, .request(divide_request), .reply(divide_reply));

    int  sent [2], next_expected [2], errors [2], idle [2], waits [2], longest [2];
    int  record_count [2], expected_count [2];
    bit  ties;

    for (genvar k = 0; k < 2; k++) begin : pair
        logic        record_valid, record_ready, record_open;
        logic [35:0] record_data;
        logic        packet_valid, packet_ready, packet_open;
        logic [49:0] packet_data;
        logic [35:0] records [MAX_RECORDS];
        logic [49:0] expected [MAX_ENTRIES];
        int          waited, held, longest_held;
        logic        asking, holding;

        lane #(.SHARED_DIVIDER(1'b1)) dut (
            .clk, .rst_n, .lane_index(2'(k)),
            .record_valid, .record_data, .record_ready, .record_open,
            .packet_valid, .packet_data, .packet_ready, .packet_open, .packet_held(1'b0),
            .event_flagged_user(), .event_overflow(),
            .divide_request(divide_request[k]), .divide_reply(divide_reply[k])
        );

        // each lane's stand-in is loaded from its own case folder
        initial begin
            string folder, planted;
            int    file, flagged, kept;
            if (!$value$plusargs($sformatf("case%0d=%%s", k), folder)) $fatal(1, "no +case%0d", k);
            $readmemh({folder, "/records.hex"}, records);
            if ($value$plusargs($sformatf("expected%0d=%%s", k), planted))
                $readmemh(planted, expected);
            else
                $readmemh({folder, "/expected.hex"}, expected);
            $readmemh({folder, "/results.hex"}, dut.engine.results);
            $readmemh({folder, "/inputs.hex"}, dut.engine.inputs);
            file = $fopen({folder, "/plusargs.txt"}, "r");
            if (file == 0) $fatal(1, "no %s/plusargs.txt", folder);
            if ($fscanf(file, "+record_count=%d +expected_count=%d +flagged_count=%d +kept_count=%d",
                        record_count[k], expected_count[k], flagged, kept) != 4)
                $fatal(1, "unreadable %s/plusargs.txt", folder);
            $fclose(file);
            @(posedge clk);
            dut.engine.kept_count = kept;
        end

        // records, in lockstep without gaps
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                record_valid <= 1'b0;
                record_open  <= 1'b0;
                sent[k]      <= 0;
            end else begin
                record_open <= 1'b1;
                if (record_valid && record_ready)
                    sent[k] <= sent[k] + 1;
                if (!record_valid || record_ready) begin
                    int next;
                    next = sent[k] + (record_valid ? 1 : 0);
                    record_valid <= next < record_count[k] && (lockstep != 0 || ($urandom % 4) == 0);
                    record_data  <= records[next];
                end
            end
        end

        always_ff @(posedge clk) begin
            packet_ready <= lockstep != 0 || ($urandom % 4) != 0;
            packet_open  <= rst_n;
        end

        // every entry in order against the model
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                next_expected[k] <= 0;
                errors[k]        <= 0;
                idle[k]          <= 0;
            end else begin
                idle[k] <= idle[k] + 1;
                if ((record_valid && record_ready) || (packet_valid && packet_ready))
                    idle[k] <= 0;
                if (packet_valid && packet_ready) begin
                    if (next_expected[k] < expected_count[k] && packet_data === expected[next_expected[k]]) begin
                        next_expected[k] <= next_expected[k] + 1;
                    end else begin
                        if (errors[k] < 10)
                            $display("lane %0d entry %0d: got %013h, expected %013h", k, next_expected[k],
                                     packet_data, expected[next_expected[k]]);
                        errors[k] <= errors[k] + 1;
                    end
                end
            end
        end

        // cycles from the demapper's request to the start of its division
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                asking     <= 1'b0;
                waited     <= 0;
                waits[k]   <= 0;
                longest[k] <= 0;
            end else begin
                if (divide_request[k].start || asking) begin
                    if (divider.start && int'(divider.next_port) == k) begin
                        asking <= 1'b0;
                        waited <= 0;
                        if (waited > 0)
                            waits[k] <= waits[k] + 1;
                        if (waited > longest[k])
                            longest[k] <= waited;
                    end else begin
                        asking <= 1'b1;
                        waited <= waited + 1;
                    end
                end
            end
        end

        // cycles that the demapper waits for its factors once the user's sums are complete
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                holding      <= 1'b0;
                held         <= 0;
                longest_held <= 0;
            end else if (dut.divide_start || holding) begin
                holding <= !dut.divide_done;
                held    <= dut.divide_done ? 0 : held + int'(dut.sums_done[dut.queue_read[5:0]]);
                if (dut.divide_done && held > longest_held)
                    longest_held <= held;
            end
        end
    end

    always_ff @(posedge clk)
        if (rst_n && divide_request[0].start && divide_request[1].start)
            ties <= 1'b1;

    initial begin
        ties = 1'b0;
        repeat (5) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        wait (sent[0] >= record_count[0] && sent[1] >= record_count[1] && idle[0] > 20000 && idle[1] > 20000);
        for (int k = 0; k < 2; k++)
            $display("lane %0d: expected %0d of %0d, mismatches %0d, divisions that waited %0d, longest wait %0d cycles",
                     k, next_expected[k], expected_count[k], errors[k], waits[k], longest[k]);
        $display("longest wait for the factors after the sums: %0d and %0d cycles", pair[0].longest_held,
                 pair[1].longest_held);
        $display("requests in the same cycle: %0s, engine errors %0d and %0d", ties ? "yes" : "no",
                 pair[0].dut.engine.errors, pair[1].dut.engine.errors);
        for (int k = 0; k < 2; k++)
            if (errors[k] != 0 || next_expected[k] != expected_count[k] || longest[k] > wait_limit
                    || (k == 0 ? pair[0].longest_held : pair[1].longest_held) > factor_limit)
                $fatal(1, "FAIL");
        if (pair[0].dut.engine.errors != 0 || pair[1].dut.engine.errors != 0 || waits[0] + waits[1] == 0
                || (lockstep != 0 && !ties))
            $fatal(1, "FAIL");
        $display("PASS");
        $finish;
    end
endmodule
