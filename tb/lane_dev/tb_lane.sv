module tb_lane;
    localparam int MAX_RECORDS = 1 << 18;
    localparam int MAX_ENTRIES = 1 << 18;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [1:0]  lane_index;

    logic        record_valid, record_ready, record_open;
    logic [35:0] record_data;
    logic        packet_valid, packet_ready, packet_open, packet_held;
    logic [49:0] packet_data;
    logic        event_flagged_user, event_overflow;

    // every close here stands for a tx reset, which holds the fifo from its read side
    assign packet_held = !packet_open;

    lane dut (.divide_request(), .divide_reply('0), .*);

    always #5 clk = ~clk;

    logic [35:0] records  [MAX_RECORDS];
    logic [49:0] expected [MAX_ENTRIES];
    int record_count, expected_count, flagged_count, input_gap, output_gap, lane_number, close_input;
    int sent, received, errors, flagged, overflows, idle, cut_period;
    int next_expected, packet_start, replaced, cuts, replacement_left;
    int max_active, active, interleave_errors;
    int sums_pairs, sums_overflows, hold_last;
    int flag_errors, clear_overflows, input_errors;
    logic [63:0] done_shadow;
    logic in_packet;
    logic [31:0] replacement_crc;

    initial begin
        string path;
        if (!$value$plusargs("records=%s", path)) $fatal(1, "no +records");
        $readmemh(path, records);
        if (!$value$plusargs("expected=%s", path)) $fatal(1, "no +expected");
        $readmemh(path, expected);
        if (!$value$plusargs("record_count=%d", record_count)) $fatal(1, "no +record_count");
        if (!$value$plusargs("expected_count=%d", expected_count)) $fatal(1, "no +expected_count");
        if (!$value$plusargs("flagged_count=%d", flagged_count)) $fatal(1, "no +flagged_count");
        if (!$value$plusargs("input_gap=%d", input_gap)) input_gap = 3;
        if (!$value$plusargs("output_gap=%d", output_gap)) output_gap = 3;
        if (!$value$plusargs("lane=%d", lane_number)) lane_number = 0;
        if (!$value$plusargs("close_input=%d", close_input)) close_input = 0;
        if (!$value$plusargs("cut_period=%d", cut_period)) cut_period = 0;
        if (!$value$plusargs("max_active=%d", max_active)) max_active = 2;
        if (!$value$plusargs("hold_last=%d", hold_last)) hold_last = 0;
    end

    assign lane_index = 2'(lane_number);

    // records with random gaps
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
            record_open  <= 1'b0;
            sent         <= 0;
        end else begin
            record_open <= !(close_input != 0 && sent >= record_count);
            if (record_valid && record_ready)
                sent <= sent + 1;
            if (!record_valid || record_ready) begin
                int next;
                next = sent + (record_valid ? 1 : 0);
                record_valid <= next < record_count && ($urandom % (input_gap + 1)) == 0 ? 1'b1 : 1'b0;
                record_data  <= records[next];
            end
        end
    end

    // output with random stalls, and closed for 16 cycles now and then when cut_period is set
    always_ff @(posedge clk) begin
        packet_ready <= ($urandom % (output_gap + 1)) != 0;
        if (!rst_n)
            packet_open <= 1'b0;
        else if (cut_period != 0 && ($urandom % cut_period) == 0)
            packet_open <= 1'b0;
        else if (!packet_open && ($urandom % 16) == 0)
            packet_open <= 1'b1;
        else if (cut_period == 0)
            packet_open <= 1'b1;
    end

    // the estimator holds the sums of two users at a time, so at most two users may be
    // between their first and last result beat
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active            <= 0;
            interleave_errors <= 0;
        end else if (dut.result_valid) begin
            if (dut.result_first && !dut.result_last && active >= max_active) begin
                if (interleave_errors < 10)
                    $display("result tag %0d starts while %0d users are active", dut.result_tag, active);
                interleave_errors <= interleave_errors + 1;
            end
            active <= active + int'(dut.result_first) - int'(dut.result_last);
        end
    end

    // the estimator defers the upper part of a user's sums to a cycle without a last beat, and
    // at most two parts may wait
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sums_pairs     <= 0;
            sums_overflows <= 0;
        end else begin
            if (dut.estimator.finish && dut.estimator.waiting[0] && !dut.estimator.waiting[1])
                sums_pairs <= sums_pairs + 1;
            if (dut.estimator.finish && dut.estimator.waiting[1])
                sums_overflows <= sums_overflows + 1;
        end
    end

    // the completion flag of the user at the look-ahead must match flags that are set by the
    // estimator and cleared when the tag is pushed; a clear may wait for one done only
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_shadow     <= '0;
            flag_errors     <= 0;
            clear_overflows <= 0;
        end else begin
            if (dut.done_valid)
                done_shadow[dut.done_tag] <= 1'b1;
            if (dut.push_valid)
                done_shadow[dut.queue_write[5:0]] <= 1'b0;
            if (dut.flag_clear[6] && dut.ahead_loaded && dut.ahead_kept
                    && dut.sums_done[dut.ahead[5:0]] != done_shadow[dut.ahead[5:0]]) begin
                if (flag_errors < 10)
                    $display("completion flag of tag %0d is %0d", dut.ahead[5:0], dut.sums_done[dut.ahead[5:0]]);
                flag_errors <= flag_errors + 1;
            end
            if (dut.take && dut.clear_waiting && dut.done_valid)
                clear_overflows <= clear_overflows + 1;
        end
    end

    // the input stage must never drop a record, and holds ready low only while its spare
    // register is taken
    logic input_live;
    always_ff @(posedge clk) begin
        input_live <= rst_n && dut.flag_clear[6];
        if (!rst_n)
            input_errors <= 0;
        else if ((record_ready && dut.input_valid && !dut.input_moved) || (input_live && !record_ready && !dut.spare_valid))
            input_errors <= input_errors + 1;
    end

    // a lost packet may stand for an expected packet of the same user; a dropped user that the
    // model flags anyway (corrupt or lost) pulses the overflow event without a replacement
    function automatic logic replaces(input logic [49:0] word, input logic [49:0] wanted);
        return word[49] && !word[48] && wanted[49] && !wanted[48] && word[47:20] == wanted[47:20]
            && word[19:18] == 2'd2 && word[17:0] == '0;
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            received         <= 0;
            errors           <= 0;
            flagged          <= 0;
            overflows        <= 0;
            idle             <= 0;
            next_expected    <= 0;
            packet_start     <= 0;
            in_packet        <= 1'b0;
            replaced         <= 0;
            cuts             <= 0;
            replacement_left <= 0;
            replacement_crc  <= '1;
        end else begin
            idle <= idle + 1;
            if (packet_valid && packet_ready) begin
                idle     <= 0;
                received <= received + 1;
                if (replacement_left == 2) begin
                    if (packet_data != {2'b00, 48'hB000_0000_0000}) begin
                        $display("replacement report %013h", packet_data);
                        errors <= errors + 1;
                    end
                    replacement_crc  <= lane_pkg::crc_word(replacement_crc, packet_data[47:0]);
                    replacement_left <= 1;
                end else if (replacement_left == 1) begin
                    if (packet_data != {2'b01, 16'd0, ~replacement_crc}) begin
                        $display("replacement checksum %013h", packet_data);
                        errors <= errors + 1;
                    end
                    replacement_left <= 0;
                end else if (next_expected < expected_count && packet_data === expected[next_expected]) begin
                    if (packet_data[49] && !packet_data[48]) begin
                        packet_start <= next_expected;
                        in_packet    <= 1'b1;
                    end
                    if (packet_data[48])
                        in_packet <= 1'b0;
                    next_expected <= next_expected + 1;
                end else if (next_expected < expected_count && replaces(packet_data, expected[next_expected])) begin
                    replaced         <= replaced + 1;
                    next_expected    <= next_expected + int'(expected[next_expected][17:8]) + 3;
                    replacement_crc  <= lane_pkg::crc_word(32'hFFFF_FFFF, packet_data[47:0]);
                    replacement_left <= 2;
                end else begin
                    if (errors < 10)
                        $display("entry %0d: got %013h, expected %013h", next_expected, packet_data,
                                 next_expected < expected_count ? expected[next_expected] : 50'd0);
                    errors <= errors + 1;
                end
            end else if (!packet_open && in_packet) begin
                // the entries of a cut packet are gone with the fifo reset
                next_expected <= packet_start;
                in_packet     <= 1'b0;
                cuts          <= cuts + 1;
            end
            if (record_valid && record_ready)
                idle <= 0;
            flagged   <= flagged + int'(event_flagged_user);
            overflows <= overflows + int'(event_overflow);
        end
    end

    initial begin
        repeat (5) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        wait (sent >= record_count && idle > 20000);
        $display("records %0d, entries %0d, expected %0d of %0d, flagged %0d, overflows %0d, cuts %0d, replaced %0d, overtakes %0d, engine errors %0d, interleave errors %0d, sums waits %0d, sums overflows %0d, flag errors %0d, clear overflows %0d, input errors %0d, mismatches %0d",
                 sent, received, next_expected, expected_count, flagged, overflows, cuts, replaced,
                 dut.engine.overtakes, dut.engine.errors, interleave_errors, sums_pairs, sums_overflows, flag_errors, clear_overflows, input_errors, errors);
        if (errors != 0 || next_expected != expected_count || replacement_left != 0 || dut.engine.errors != 0
                || interleave_errors != 0 || sums_overflows != 0 || flag_errors != 0 || clear_overflows != 0
                || input_errors != 0 || (hold_last != 0 && sums_pairs == 0)
                || flagged != flagged_count + replaced || overflows + cuts < replaced || cuts > replaced)
            $fatal(1, "FAIL");
        $display("PASS");
        $finish;
    end
endmodule
