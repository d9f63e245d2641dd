module tb_demapper
    import lane_pkg::*;
;
    localparam int MAX_USERS = 4096;
    localparam int MAX_WORDS = 1 << 16;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    logic [54:0]  users [MAX_USERS];
    logic [143:0] beats [BUFFER_BEATS];
    logic [47:0]  words [MAX_WORDS];
    int user_count, word_count;

    initial begin
        string path;
        if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
        $readmemh({path, "/users.hex"}, users);
        $readmemh({path, "/beats.hex"}, beats);
        $readmemh({path, "/words.hex"}, words);
        if (!$value$plusargs("users=%d", user_count)) $fatal(1, "no +users");
        if (!$value$plusargs("words=%d", word_count)) $fatal(1, "no +words");
    end

    // one user of 12 samples at a time, each in three beats of its own
    int          current;
    entry_t      head;
    logic        pop, release_valid, divide_start, divide_done;
    logic [6:0]  release_size;
    logic [10:0] buffer_address;
    logic [143:0] buffer_raw, buffer_data;
    logic        word_valid;
    logic [49:0] word_data;
    logic [54:0] vector;

    assign vector = users[current % MAX_USERS];
    always_comb begin
        head            = '0;
        head.index      = 4'(current);
        head.modulation = vector[54:53];
        head.size12     = 7'd1;
        head.clip       = vector[52:49];
        head.base       = 11'((3 * current) % BUFFER_BEATS);
    end

    always_ff @(posedge clk) begin
        buffer_raw  <= beats[buffer_address];
        buffer_data <= buffer_raw;
        divide_done <= divide_start;
    end

    lane_demapper dut (
        .clk, .rst_n, .lane_index (2'd0),
        .head_valid (current < user_count), .head_entry (head), .head_done (1'b1),
        .pop, .release_valid, .release_size,
        .divide_start, .divide_done,
        .sinr_raw ('0), .sinr ('0), .bias ('0),
        .factor_mantissa (vector[48:32]), .factor_shift (vector[31:24]), .gain (vector[23:0]),
        .buffer_address, .buffer_data,
        .word_valid, .word_data, .word_ready (1'b1)
    );

    // every llr word, that is every packet word after the report and before the checksum
    int position, checked, errors;
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current  <= 0;
            position <= 0;
            checked  <= 0;
            errors   <= 0;
        end else begin
            if (pop)
                current <= current + 1;
            if (word_valid) begin
                position <= word_data[49] ? 1 : position + 1;
                if (!word_data[49] && !word_data[48] && position >= 2) begin
                    if (checked >= word_count || word_data[47:0] != words[checked]) begin
                        if (errors < 10)
                            $display("user %0d word %0d: got %012h, expected %012h", current, checked,
                                     word_data[47:0], words[checked]);
                        errors <= errors + 1;
                    end
                    checked <= checked + 1;
                end
            end
        end
    end

    initial begin
        repeat (5) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        wait (current >= user_count);
        repeat (50) @(posedge clk);
        $display("users %0d, llr words %0d of %0d, mismatches %0d", current, checked, word_count, errors);
        if (errors != 0 || checked != word_count)
            $fatal(1, "FAIL");
        $display("PASS");
        $finish;
    end
endmodule
