module tb_demapper
    import lane_pkg::*;
;
    localparam int MAX_USERS = 4096;
    localparam int MAX_WORDS = 1 << 16;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    logic [118:0] users [MAX_USERS];
    logic [143:0] beats [BUFFER_BEATS];
    logic [49:0]  words [MAX_WORDS];
    int user_count, word_count, ready_gap;

    initial begin
        string path;
        if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
        $readmemh({path, "/users.hex"}, users);
        $readmemh({path, "/beats.hex"}, beats);
        $readmemh({path, "/words.hex"}, words);
        if (!$value$plusargs("users=%d", user_count)) $fatal(1, "no +users");
        if (!$value$plusargs("words=%d", word_count)) $fatal(1, "no +words");
        if (!$value$plusargs("ready_gap=%d", ready_gap)) ready_gap = 0;
    end

    // one queue entry at a time, fields as gen_demapper.py packs them
    int           current;
    entry_t       head;
    logic         pop, release_valid, divide_start, divide_done;
    logic [6:0]   release_size;
    logic [10:0]  buffer_address;
    logic [143:0] buffer_raw, buffer_data;
    logic         word_valid, word_ready;
    logic [49:0]  word_data;
    logic [118:0] vector;

    assign vector = users[current % MAX_USERS];
    always_comb begin
        head            = '0;
        head.symbol_end = vector[118];
        head.stream     = vector[117];
        head.index      = vector[116:113];
        head.symbol     = vector[112:105];
        head.modulation = vector[104:103];
        head.size12     = vector[102:96];
        head.status     = vector[95:94];
        head.base       = vector[93:83];
        head.clip       = vector[82:79];
    end

    always_ff @(posedge clk) begin
        buffer_raw  <= beats[buffer_address];
        buffer_data <= buffer_raw;
        divide_done <= divide_start;
    end

    // output stalls of single cycles and, now and then, of up to 63 cycles
    int stall = 0;
    always_ff @(posedge clk) begin
        if (stall != 0)
            stall <= stall - 1;
        else if (ready_gap != 0 && $urandom % 64 == 0)
            stall <= int'($urandom % 64);
        word_ready <= stall == 0 && (ready_gap == 0 || ($urandom % (ready_gap + 1)) != 0);
    end

    lane_demapper dut (
        .clk, .rst_n, .lane_index (2'd0),
        .head_valid (current < user_count), .head_entry (head), .head_done (1'b1),
        .pop, .release_valid, .release_size,
        .divide_start, .divide_done,
        .sinr (vector[78:69]), .bias (vector[68:59]), .sinr_raw (vector[58:49]),
        .factor_mantissa (vector[48:32]), .factor_shift (vector[31:24]), .gain (vector[23:0]),
        .buffer_address, .buffer_data,
        .word_valid, .word_data, .word_ready
    );

    // every fifo entry against the model, flags included
    int checked, errors, cycles;
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current <= 0;
            checked <= 0;
            errors  <= 0;
            cycles  <= 0;
        end else begin
            if (current < user_count)
                cycles <= cycles + 1;
            if (pop)
                current <= current + 1;
            if (word_valid && word_ready) begin
                if (checked >= word_count || word_data != words[checked]) begin
                    if (errors < 10)
                        $display("entry %0d, queue entry %0d: got %013h, expected %013h", checked, current,
                                 word_data, words[checked]);
                    errors <= errors + 1;
                end
                checked <= checked + 1;
            end
        end
    end

    initial begin
        repeat (5) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        fork
            wait (current >= user_count && (checked >= word_count || !word_valid));
            begin
                repeat (400 * MAX_USERS) @(posedge clk);
                $display("time-out");
            end
        join_any
        repeat (50) @(posedge clk);
        $display("queue entries %0d, fifo entries %0d of %0d, mismatches %0d, cycles %0d", current, checked,
                 word_count, errors, cycles);
        if (errors != 0 || checked != word_count || current != user_count)
            $fatal(1, "FAIL");
        $display("PASS");
        $finish;
    end
endmodule
