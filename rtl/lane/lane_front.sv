module lane_front
    import lane_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    input  logic         record_valid,
    input  logic [35:0]  record_data,
    output logic         record_ready,
    input  logic         record_open,

    output logic         open_valid,
    output logic         open_stream,
    output logic [6:0]   open_size,
    input  logic         open_done,
    input  logic         open_accepted,
    output logic         sample_valid,
    input  logic         sample_ready,
    output logic         sample_stream,
    output logic [31:0]  sample_data,
    output logic         close_valid,
    input  logic         close_ready,
    output logic         close_stream,
    output logic         close_keep,
    output logic [5:0]   close_tag,

    output logic         push_valid,
    output entry_t       push_entry,
    input  logic [5:0]   queue_tag,
    input  logic         queue_full,
    input  logic         release_valid,
    input  logic [6:0]   release_size,

    output logic         event_overflow
);
    localparam logic [2:0] KIND_SAMPLE = 3'd0;
    localparam logic [2:0] KIND_START  = 3'd1;
    localparam logic [2:0] KIND_USER   = 3'd2;
    localparam logic [2:0] KIND_END    = 3'd3;
    localparam logic [2:0] KIND_ABORT  = 3'd4;

    localparam logic [1:0] STATUS_GOOD    = 2'd0;
    localparam logic [1:0] STATUS_CORRUPT = 2'd1;
    localparam logic [1:0] STATUS_LOST    = 2'd2;

    typedef enum logic [2:0] {
        IDLE, OPENING, CLOSING, CLOSE_WAIT, PUSH, SCAN, SYMBOL_END
    } state_t;

    state_t state;

    logic        in_symbol;
    logic [7:0]  symbol_number;
    logic [3:0]  clip_level;
    logic [1:0][4:0]        user_count;
    logic [5:0]  remaining;
    logic [1:0][4:0]        current;
    logic [1:0][10:0]       received;
    logic [1:0]             owner_tried;

    // ring space in units of three beats (one size step of 12 samples)
    // The ring holds 512 units, so the write position wraps by itself and a base is three
    // times the position.
    logic [9:0]  free_units;
    logic [8:0]  write_unit;
    if (BUFFER_BEATS != 3 * 512) begin : ring_check
        $error("the ring positions assume a ring of 512 units");
    end

    // record fields
    logic [2:0]  kind;
    logic        stream;
    logic [3:0]  index;
    logic [1:0]  verdict;
    assign kind    = record_data[35:33];
    assign stream  = record_data[32];
    assign index   = record_data[31:28];
    assign verdict = record_data[27:26];

    logic [4:0]  start_even, start_odd;
    assign start_even = record_data[23:19] > 5'd16 ? 5'd16 : record_data[23:19];
    assign start_odd  = record_data[18:14] > 5'd16 ? 5'd16 : record_data[18:14];

    // user lists
    // Modulation, size and the written, opened and done flags of the 32 users share one
    // distributed RAM, and every write is a read-modify-write at the read address. That
    // address is the entry, the opening owner (its sample stays at the input while open_valid
    // is shown) or the released user. A symbol start clears only the touched vector, and an
    // untouched entry reads as all zero, which is QPSK of size 12 with no flag set.
    logic        scanning;
    logic [4:0]  scan;
    logic [11:0] list_memory [32];
    logic [31:0] list_touched;
    logic [4:0]  list_user;
    logic [11:0] list_entry, list_update;
    logic        list_write, list_written;
    logic [1:0]  list_modulation;
    logic [6:0]  list_size;
    logic        list_opened, list_done;
    assign list_user  = state == SCAN ? scan
                      : {stream, kind == KIND_SAMPLE ? current[stream][3:0] : index};
    assign list_entry = list_touched[list_user] ? list_memory[list_user] : '0;
    assign {list_written, list_opened, list_done} = list_entry[11:9];
    assign {list_modulation, list_size} = list_written ? list_entry[8:0] : {2'd0, 7'd1};

    // owner of the next sample of the record's stream
    // the size of a stream's user is taken whenever a sample of that stream is at the input,
    // so it lags a change of user by one sample, which is harmless because every user has at
    // least 12 samples
    logic        owner_listed;
    logic        owner_last;
    logic        owner_opens;
    logic        owner_opened, owner_done;
    logic [1:0][6:0] owner_size;
    assign owner_last   = received[stream] + 11'd1
                       == (11'(owner_size[stream]) << 3) + (11'(owner_size[stream]) << 2);

    // Each stream's owner flags are read from a copy of the flag bits of its own half of the
    // lists, and the owner tests are made for both streams. Only the stream select then lies
    // between the record and the front end's ready.
    logic [2:0]  even_flags [16];
    logic [2:0]  odd_flags [16];
    logic [1:0][2:0] owner_flags;
    logic [1:0]  stream_listed, stream_opens;

    always_ff @(posedge clk) begin
        if (list_write && !list_user[4])
            even_flags[list_user[3:0]] <= list_update[11:9];
        if (list_write && list_user[4])
            odd_flags[list_user[3:0]] <= list_update[11:9];
    end

    assign owner_flags[0] = list_touched[{1'b0, current[0][3:0]}] ? even_flags[current[0][3:0]] : '0;
    assign owner_flags[1] = list_touched[{1'b1, current[1][3:0]}] ? odd_flags[current[1][3:0]] : '0;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            stream_listed[s] = current[s] < user_count[s];
            stream_opens[s]  = !owner_flags[s][0] && !owner_tried[s] && received[s] == '0;
        end
    end

    assign owner_listed = stream_listed[stream];
    assign owner_opens  = stream_opens[stream];
    assign owner_opened = owner_flags[stream][1];
    assign owner_done   = owner_flags[stream][0];

    // a stale size after reset is harmless, because the first sample of a user never ends it
    always_ff @(posedge clk)
        if (state == IDLE && kind == KIND_SAMPLE)
            owner_size[stream] <= list_size;

    logic        sample_free;
    assign sample_free = !sample_valid || sample_ready;

    // user being released
    logic        pending_stream;
    logic [3:0]  pending_index;
    logic [1:0]  pending_status;
    logic        pending_close;
    logic        pending_keep;

    logic        marked_listed, scan_pending;
    assign marked_listed = {1'b0, index} < user_count[stream] && !list_done;
    assign scan_pending  = {1'b0, scan[3:0]} < user_count[scan[4]] && !list_done;

    logic [1:0]  pending_modulation;
    logic [6:0]  pending_size;


    logic        reserve;
    assign reserve = state == PUSH && pending_status == STATUS_GOOD;

    always_comb begin
        record_ready = 1'b0;
        if (state == IDLE && record_valid) begin
            unique case (kind)
                KIND_SAMPLE:
                    record_ready = !in_symbol || !owner_listed
                                 || (!owner_opens && (owner_done || !owner_opened || sample_free));
                KIND_START:  record_ready = !in_symbol;
                default:     record_ready = 1'b1;
            endcase
        end
    end

    assign push_valid = state == PUSH || (state == SYMBOL_END && !queue_full);
    always_comb begin
        push_entry.symbol_end = state == SYMBOL_END;
        push_entry.stream     = pending_stream;
        push_entry.index      = pending_index;
        push_entry.symbol     = symbol_number;
        push_entry.modulation = pending_modulation;
        push_entry.size12     = pending_size;
        push_entry.status     = pending_status;
        push_entry.base       = (11'(write_unit) << 1) + 11'(write_unit);
        push_entry.clip       = clip_level;
    end
    assign close_tag = queue_tag;

    // user list writes, each entry with its own enable
    logic clear_lists, write_entry, mark_end, mark_scan;
    assign clear_lists = state == IDLE && record_valid && kind == KIND_START && !in_symbol;
    assign write_entry = state == IDLE && record_valid && kind == KIND_USER && in_symbol
                       && {1'b0, index} < user_count[stream];
    assign mark_end    = state == IDLE && record_valid && kind == KIND_END && in_symbol && marked_listed;
    assign mark_scan   = state == SCAN && scan_pending;

    assign list_write = write_entry || (state == OPENING && open_done) || mark_end || mark_scan;

    always_comb begin
        list_update = list_entry;
        if (write_entry)
            list_update = {1'b1, list_entry[10:9], record_data[27:26], record_data[14:8]};
        if (state == OPENING)
            list_update[10] = open_accepted;
        if (mark_end || mark_scan)
            list_update[9] = 1'b1;
    end

    always_ff @(posedge clk)
        if (list_write)
            list_memory[list_user] <= list_update;

    // lists are written only inside a symbol, after the start has cleared them
    always_ff @(posedge clk)
        if (clear_lists)
            list_touched <= '0;
        else if (list_write)
            list_touched[list_user] <= 1'b1;

    // control state
    // The open and close fields to the engine keep their reset although they are read only with
    // their valid. Without it the lane synthesized with the real engine took about 120 LUT4 more.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            in_symbol      <= 1'b0;
            scanning       <= 1'b0;
            free_units     <= 10'(BUFFER_BEATS / 3);
            write_unit     <= '0;
            open_valid     <= 1'b0;
            open_stream    <= 1'b0;
            open_size      <= '0;
            sample_valid   <= 1'b0;
            close_valid    <= 1'b0;
            close_stream   <= 1'b0;
            close_keep     <= 1'b0;
            event_overflow <= 1'b0;
        end else begin
            open_valid     <= 1'b0;
            event_overflow <= 1'b0;
            if (sample_ready)
                sample_valid <= 1'b0;

            unique case (state)
                IDLE: begin
                    if (record_valid) begin
                        unique case (kind)
                            KIND_SAMPLE: begin
                                if (in_symbol && owner_listed && owner_opens) begin
                                    if (!sample_valid) begin
                                        open_valid  <= 1'b1;
                                        open_stream <= stream;
                                        open_size   <= list_size;
                                        state       <= OPENING;
                                    end
                                end else if (in_symbol && owner_listed && record_ready
                                             && !owner_done && owner_opened) begin
                                    sample_valid <= 1'b1;
                                end
                            end

                            KIND_START: begin
                                if (in_symbol) begin
                                    scanning <= 1'b1;
                                    state    <= SCAN;
                                end else if (start_even == '0 && start_odd == '0) begin
                                    state <= SYMBOL_END;
                                end else begin
                                    in_symbol <= 1'b1;
                                end
                            end

                            KIND_END: begin
                                if (in_symbol && marked_listed)
                                    state <= CLOSING;
                            end

                            KIND_ABORT: begin
                                if (in_symbol) begin
                                    scanning <= 1'b1;
                                    state    <= SCAN;
                                end
                            end

                            default: ;
                        endcase
                    end else if (!record_open && in_symbol) begin
                        scanning <= 1'b1;
                        state    <= SCAN;
                    end
                end

                // open_valid is shown for exactly one cycle, and a user the engine refuses is dropped
                OPENING: begin
                    if (open_done) begin
                        if (!open_accepted)
                            event_overflow <= 1'b1;
                        state <= IDLE;
                    end
                end

                CLOSING: begin
                    if (!sample_valid && !queue_full) begin
                        if (pending_close) begin
                            close_valid  <= 1'b1;
                            close_stream <= pending_stream;
                            close_keep   <= pending_keep && free_units >= 10'(pending_size);
                            if (pending_keep && free_units < 10'(pending_size))
                                event_overflow <= 1'b1;
                            state <= CLOSE_WAIT;
                        end else begin
                            state <= PUSH;
                        end
                    end
                end

                CLOSE_WAIT: begin
                    if (close_ready) begin
                        close_valid <= 1'b0;
                        state       <= PUSH;
                    end
                end

                PUSH: begin
                    if (pending_status == STATUS_GOOD)
                        write_unit <= write_unit + 9'(pending_size);
                    if (remaining == 6'd1)
                        state <= SYMBOL_END;
                    else if (scanning)
                        state <= SCAN;
                    else
                        state <= IDLE;
                end

                SCAN: begin
                    if (scan_pending)
                        state <= CLOSING;
                    else if (scan == 5'd31)
                        state <= SYMBOL_END;
                end

                SYMBOL_END: begin
                    if (!queue_full) begin
                        in_symbol <= 1'b0;
                        scanning  <= 1'b0;
                        state     <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase

            free_units <= free_units - (reserve ? 10'(pending_size) : 10'd0)
                        + (release_valid ? 10'(release_size) : 10'd0);
        end
    end

    // symbol and user fields
    // None of these has a reset, because each is written at a symbol start, a user end or a
    // scan step before the state machine reads it.
    always_ff @(posedge clk) begin
        // the sample register follows the record whenever it is free, and only sample_valid says it holds one
        if (!sample_valid || sample_ready) begin
            sample_stream <= stream;
            sample_data   <= record_data[31:0];
        end

        unique case (state)
            IDLE: begin
                if (record_valid) begin
                    unique case (kind)
                        KIND_SAMPLE: begin
                            if (in_symbol && owner_listed && !owner_opens && record_ready) begin
                                if (owner_last) begin
                                    received[stream]    <= '0;
                                    current[stream]     <= current[stream] + 5'd1;
                                    owner_tried[stream] <= 1'b0;
                                end else begin
                                    received[stream] <= received[stream] + 11'd1;
                                end
                            end
                        end

                        KIND_START: begin
                            if (in_symbol) begin
                                scan <= '0;
                            end else begin
                                symbol_number <= record_data[31:24];
                                clip_level    <= record_data[13:10] == '0 ? 4'd1 : record_data[13:10];
                                user_count[0] <= start_even;
                                user_count[1] <= start_odd;
                                remaining     <= {1'b0, start_even} + {1'b0, start_odd};
                                current       <= '0;
                                owner_tried   <= '0;
                                received      <= '0;
                            end
                        end

                        KIND_END: begin
                            if (in_symbol && marked_listed) begin
                                pending_stream     <= stream;
                                pending_index      <= index;
                                pending_modulation <= list_modulation;
                                pending_size       <= list_size;
                                pending_close      <= list_opened;
                                if (verdict == 2'd0 && {1'b0, index} < current[stream] && list_opened) begin
                                    pending_keep   <= 1'b1;
                                    pending_status <= STATUS_GOOD;
                                end else begin
                                    pending_keep   <= 1'b0;
                                    pending_status <= verdict == 2'd1 ? STATUS_CORRUPT : STATUS_LOST;
                                end
                            end
                        end

                        KIND_ABORT: begin
                            if (in_symbol)
                                scan <= '0;
                        end

                        default: ;
                    endcase
                end else if (!record_open && in_symbol) begin
                    scan <= '0;
                end
            end

            OPENING: if (open_done) owner_tried[open_stream] <= 1'b1;

            CLOSING: begin
                if (!sample_valid && !queue_full && pending_close && pending_keep
                        && free_units < 10'(pending_size))
                    pending_status <= STATUS_LOST;
            end

            PUSH: remaining <= remaining - 6'd1;

            SCAN: begin
                scan <= scan + 5'd1;
                if (scan_pending) begin
                    pending_stream     <= scan[4];
                    pending_index      <= scan[3:0];
                    pending_modulation <= list_modulation;
                    pending_size       <= list_size;
                    pending_close      <= list_opened;
                    pending_keep       <= 1'b0;
                    pending_status     <= STATUS_LOST;
                end
            end

            default: ;
        endcase
    end
endmodule
