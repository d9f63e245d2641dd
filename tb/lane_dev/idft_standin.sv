// engine stand-in that replays model results; the two oldest kept users take
// beats in turn, so a short younger user can finish before a long older one
module idft_engine (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         open_valid,
    input  logic         open_stream,
    input  logic [6:0]   open_size,
    output logic         open_done,
    output logic         open_accepted,
    input  logic         sample_valid,
    output logic         sample_ready,
    input  logic         sample_stream,
    input  logic [31:0]  sample_data,
    input  logic         close_valid,
    output logic         close_ready,
    input  logic         close_stream,
    input  logic         close_keep,
    input  logic [5:0]   close_tag,

    output logic         result_valid,
    output logic [5:0]   result_tag,
    output logic         result_first,
    output logic         result_last,
    output logic [143:0] result_data
);
    localparam int MAX_SAMPLES = 1 << 20;
    localparam int MAX_USERS = 4096;

    logic [35:0] results [MAX_SAMPLES];
    logic [38:0] inputs [MAX_USERS];
    int          refuse_open;
    int          hold_last;
    int          latency;
    int          kept_count;
    int          errors;
    int          overtakes;

    initial begin
        string path;
        if ($value$plusargs("results=%s", path))
            $readmemh(path, results);
        if ($value$plusargs("inputs=%s", path))
            $readmemh(path, inputs);
        if (!$value$plusargs("refuse_open=%d", refuse_open))
            refuse_open = 0;
        if (!$value$plusargs("hold_last=%d", hold_last))
            hold_last = 0;
        if (!$value$plusargs("latency=%d", latency))
            latency = 40;
        if (!$value$plusargs("kept_count=%d", kept_count))
            kept_count = 0;
        errors = 0;
        overtakes = 0;
    end

    // open users per stream, in open order
    typedef struct {
        logic [6:0]  size;
        logic [31:0] hash;
        int          count;
    } open_user_t;

    open_user_t open_users [2][$];

    // kept users in close order
    typedef struct {
        logic [5:0] tag;
        int         beats;
        int         sent;
        int         offset;
        longint     ready_at;
    } kept_user_t;

    kept_user_t kept [$];
    int         kept_total;
    int         result_offset;
    longint     cycle;
    int         turn;
    int         open_calls;
    logic       open_seen, open_taken;

    assign sample_ready = 1'b1;
    assign close_ready  = 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_seen    <= 1'b0;
            open_taken   <= 1'b0;
            open_done    <= 1'b0;
            open_accepted <= 1'b0;
            result_valid <= 1'b0;
            cycle        <= 0;
            kept_total   <= 0;
            result_offset <= 0;
            turn         <= 0;
        end else begin
            cycle <= cycle + 1;
            // an open is answered two cycles after it is shown, as the engine does
            open_seen     <= open_valid;
            open_taken    <= 1'b0;
            open_done     <= open_seen;
            open_accepted <= open_taken;
            if (open_valid && (refuse_open == 0 || ($urandom % refuse_open) != 0)) begin
                open_user_t user;
                user.size  = open_size;
                user.hash  = 32'd0;
                user.count = 0;
                open_users[open_stream].push_back(user);
                open_taken <= 1'b1;
            end

            if (sample_valid) begin
                if (open_users[sample_stream].size() == 0) begin
                    $display("engine: sample on stream %0d with no open user", sample_stream);
                    errors <= errors + 1;
                end else begin
                    int last;
                    last = open_users[sample_stream].size() - 1;
                    open_users[sample_stream][last].hash  = open_users[sample_stream][last].hash * 32'd31 + sample_data;
                    open_users[sample_stream][last].count = open_users[sample_stream][last].count + 1;
                end
            end

            if (close_valid) begin
                if (open_users[close_stream].size() == 0) begin
                    $display("engine: close on stream %0d with no open user", close_stream);
                    errors <= errors + 1;
                end else begin
                    open_user_t user;
                    user = open_users[close_stream].pop_front();
                    if (close_keep) begin
                        kept_user_t k;
                        int index, offset;
                        // users the lane dropped are skipped in the expected list
                        index  = kept_total;
                        offset = result_offset;
                        while (index < kept_count && inputs[index] != {user.size, user.hash}) begin
                            offset = offset + 12 * int'(inputs[index][38:32]);
                            index  = index + 1;
                        end
                        if (index >= kept_count || user.count != 12 * int'(user.size)) begin
                            $display("engine: kept user with inputs %h, count %0d, not expected",
                                     {user.size, user.hash}, user.count);
                            errors <= errors + 1;
                        end
                        k.tag      = close_tag;
                        k.beats    = 3 * int'(user.size);
                        k.sent     = 0;
                        k.offset   = offset;
                        k.ready_at = cycle + latency;
                        kept.push_back(k);
                        kept_total    <= index + 1;
                        result_offset <= offset + 12 * int'(user.size);
                    end
                end
            end

            // one beat per cycle from one of the two oldest kept users
            result_valid <= 1'b0;
            // with hold_last the two users run until each has only its last beat left, and
            // the last beats leave back to back
            if (kept.size() > 0 && (hold_last != 0 || ($urandom % 4) != 0)) begin
                int pick;
                pick = (kept.size() > 1 && turn == 1 && kept[1].ready_at <= cycle) ? 1 : 0;
                if (hold_last != 0 && kept.size() > 1 && kept[1].ready_at <= cycle) begin
                    if (kept[0].sent == kept[0].beats - 1 && kept[1].sent != kept[1].beats - 1)
                        pick = 1;
                    else if (kept[1].sent == kept[1].beats - 1 && kept[0].sent != kept[0].beats - 1)
                        pick = 0;
                end
                turn <= 1 - turn;
                if (kept[pick].ready_at <= cycle) begin
                    int base;
                    base = kept[pick].offset + 4 * kept[pick].sent;
                    result_valid <= 1'b1;
                    result_tag   <= kept[pick].tag;
                    result_first <= kept[pick].sent == 0;
                    result_last  <= kept[pick].sent == kept[pick].beats - 1;
                    result_data  <= {results[base + 3], results[base + 2], results[base + 1], results[base]};
                    kept[pick].sent = kept[pick].sent + 1;
                    if (kept[pick].sent == kept[pick].beats) begin
                        overtakes <= overtakes + pick;
                        kept.delete(pick);
                    end
                end
            end
        end
    end
endmodule
