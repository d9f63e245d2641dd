module lane
    import lane_pkg::*;
    import lane_divider_pkg::*;
#(
    parameter bit SHARED_DIVIDER = 1'b0
)(
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  lane_index,

    input  logic        record_valid,
    input  logic [35:0] record_data,
    output logic        record_ready,
    input  logic        record_open,

    output logic        packet_valid,
    output logic [49:0] packet_data,
    input  logic        packet_ready,
    input  logic        packet_open,
    input  logic        packet_held,

    output logic        event_flagged_user,
    output logic        event_overflow,

    // divider outside the lane, used with SHARED_DIVIDER
    output divide_request_t divide_request,
    /* verilator lint_off UNUSEDSIGNAL */
    input  divide_reply_t   divide_reply
    /* verilator lint_on UNUSEDSIGNAL */
);
    // engine port
    logic         open_valid, open_stream, open_done, open_accepted;
    logic [6:0]   open_size;
    logic         sample_valid, sample_ready, sample_stream;
    logic [31:0]  sample_data;
    logic         close_valid, close_ready, close_stream, close_keep;
    logic [5:0]   close_tag;
    logic         result_valid, result_first, result_last;
    logic [5:0]   result_tag;
    logic [143:0] result_data;

    // release queue, one slot per tag
    // the head copy leaves out the buffer base, which is the ring's read pointer for every
    // kept user, and the estimator copy holds only what the result beats need
    typedef struct packed {
        logic        symbol_end;
        logic        stream;
        logic [3:0]  index;
        logic [7:0]  symbol;
        logic [1:0]  modulation;
        logic [6:0]  size12;
        logic [1:0]  status;
        logic [3:0]  clip;
        logic [5:0]  size_index;
    } head_t;

    typedef struct packed {
        logic [10:0] base;
        logic [1:0]  modulation;
        logic [15:0] amplitude;
    } tag_t;

    logic [15:0] amplitude_word;
    head_t       head_memory [64];
    tag_t        tag_memory [64];
    logic [6:0]  queue_write, queue_read;
    logic        push_valid;
    entry_t      push_entry;
    logic        pop;
    logic        release_valid;
    logic [6:0]  release_size;
    logic [6:0]  queue_count;
    logic [6:0]  ahead;
    logic        demapper_idle;
    logic [8:0]  read_unit;
    logic [10:0] read_base;
    assign queue_count = queue_write - queue_read;

    // the ring read position counts units of three beats and wraps at 512 by itself
    assign read_base = (11'(read_unit) << 1) + 11'(read_unit);
    if (BUFFER_BEATS != 3 * 512) begin : ring_check
        $error("the ring positions assume a ring of 512 units");
    end

    always_ff @(posedge clk) begin
        if (push_valid) begin
            head_memory[queue_write[5:0]] <= '{push_entry.symbol_end, push_entry.stream, push_entry.index,
                                              push_entry.symbol, push_entry.modulation, push_entry.size12,
                                              push_entry.status, push_entry.clip,
                                              lane_tables::SIZE_INDEX[push_entry.size12]};
            tag_memory[queue_write[5:0]]  <= '{push_entry.base, push_entry.modulation, amplitude_word};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= '0;
            queue_read  <= '0;
            read_unit   <= '0;
        end else begin
            if (push_valid)
                queue_write <= queue_write + 7'd1;
            if (pop)
                queue_read <= queue_read + 7'd1;
            if (release_valid)
                read_unit <= read_unit + 9'(release_size);
        end
    end

    // completion flags are cleared in the 64 cycles after reset, with records held off
    logic        done_valid;
    logic [5:0]  done_tag;
    logic [6:0]  flag_clear;
    logic        sums_done [64];
    logic        flag_write, flag_value, clear_waiting;
    logic [5:0]  flag_tag, clear_tag;
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            flag_clear <= '0;
        else if (!flag_clear[6])
            flag_clear <= flag_clear + 7'd1;

    // correction offsets and slicer amplitudes, one block RAM read from both ports
    logic [17:0] table_memory [1024];
    initial begin
        for (int k = 0; k < 1024; k++)
            table_memory[k] = lane_tables::TABLE_WORDS[k];
    end

    logic [9:0]  amplitude_address, ahead_amplitude_address, correction_address;
    logic [17:0] correction_word;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] amplitude_read;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [17:0] correction_read;
    always_ff @(posedge clk) begin
        amplitude_read  <= table_memory[amplitude_address];
        correction_read <= table_memory[correction_address];
        correction_word <= correction_read;
    end
    assign amplitude_word = amplitude_read[15:0];

    // record input stage
    // The record fifo's read port can be placed far from the lane, so every port signal meets
    // a register with no logic on the port side, and the front end reads a head register. A
    // spare register covers the cycle of the registered ready, so records pass at one a cycle.
    logic        input_loaded, input_used, input_valid, port_valid, port_open;
    logic [35:0] input_data, spare_data, head_data;
    logic        spare_valid, head_valid;
    logic        front_ready, front_open, front_take;
    logic        head_load, input_moved;
    logic        spare_next, ready_taken, ready_kept;

    always_ff @(posedge clk) begin
        if (record_ready)
            input_data <= record_data;
        port_valid <= record_valid;
        port_open  <= record_open;
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            input_loaded <= 1'b0;
        else if (record_ready)
            input_loaded <= record_valid;

    // a record still at the port counts as open, because the fifo keeps the records it took
    // before a close, and one taken in the cycle before is in the input register
    assign front_open  = port_open || port_valid;

    assign input_valid = input_loaded && !input_used;
    assign front_take  = head_valid && front_ready;
    assign head_load   = !head_valid || front_take;
    assign input_moved = input_valid && (head_load || !spare_valid);
    assign spare_next  = spare_valid ? !head_load || input_valid : input_valid && !head_load;

    // ready assumes that a record arrives whenever ready was high, and is worked out for both
    // outcomes at the head so that the front end's ready comes last
    assign ready_taken = !(spare_valid && input_valid) || !record_ready;
    assign ready_kept  = !(spare_valid || input_valid) || !(record_ready || (spare_valid && input_valid));

    always_ff @(posedge clk) begin
        if (head_load)
            head_data <= spare_valid ? spare_data : input_data;
        if (input_valid && (spare_valid ? head_load : !head_load))
            spare_data <= input_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_used   <= 1'b0;
            spare_valid  <= 1'b0;
            head_valid   <= 1'b0;
            record_ready <= 1'b0;
        end else begin
            input_used   <= !record_ready && (input_used || input_moved);
            spare_valid  <= spare_next;
            head_valid   <= head_load ? spare_valid || input_valid : 1'b1;
            record_ready <= flag_clear[6] && (head_load ? ready_taken : ready_kept);
        end
    end

    lane_front front (
        .clk, .rst_n,
        .record_valid (head_valid),
        .record_data  (head_data),
        .record_ready (front_ready),
        .record_open  (front_open),
        .open_valid, .open_stream, .open_size, .open_done, .open_accepted,
        .sample_valid, .sample_ready, .sample_stream, .sample_data,
        .close_valid, .close_ready, .close_stream, .close_keep, .close_tag,
        .push_valid, .push_entry,
        .queue_tag  (queue_write[5:0]),
        .queue_full (queue_count[6]),
        .release_valid, .release_size,
        .event_overflow
    );

    idft_engine engine (
        .clk, .rst_n,
        .open_valid, .open_stream, .open_size, .open_done, .open_accepted,
        .sample_valid, .sample_ready, .sample_stream, .sample_data,
        .close_valid, .close_ready, .close_stream, .close_keep, .close_tag,
        .result_valid, .result_tag, .result_first, .result_last, .result_data
    );

    // symbol buffer, 1,536 beats of four samples
    logic         buffer_write;
    logic [10:0]  buffer_write_address, buffer_read_address;
    logic [143:0] buffer_write_data, buffer_read_data;
    // the ring is split at beat 1,024 into 1,024 x 144 bits (eight block RAMs of 1,024 x 18)
    // and 512 x 144 bits (four of 512 x 36), so the read side needs a 2:1 select and not 3:1
    // the demapper reads a user only after its last beat is written, so a read never meets
    // a write to its own address and needs no collision logic
    (* no_rw_check *) logic [143:0] buffer_low [1024];
    (* no_rw_check *) logic [143:0] buffer_high [512];
    logic [143:0] low_read, high_read;
    logic         high_selected;

    // the read data is registered once more, so the block RAM output needs no mux in its cycle
    always_ff @(posedge clk) begin
        if (buffer_write && !buffer_write_address[10])
            buffer_low[buffer_write_address[9:0]] <= buffer_write_data;
        if (buffer_write && buffer_write_address[10])
            buffer_high[buffer_write_address[8:0]] <= buffer_write_data;
        low_read         <= buffer_low[buffer_read_address[9:0]];
        high_read        <= buffer_high[buffer_read_address[8:0]];
        high_selected    <= buffer_read_address[10];
        buffer_read_data <= high_selected ? high_read : low_read;
    end

    tag_t               tag_lookup;
    logic               sums_upper;
    logic [45:0]        sums_square;
    logic [31:0]        sums_correlation;
    logic [16:0]        sums_energy;

    lane_estimator estimator (
        .clk, .rst_n,
        .result_valid, .result_tag, .result_first, .result_last, .result_data,
        .lookup_base       (tag_lookup.base),
        .lookup_modulation (tag_lookup.modulation),
        .lookup_amplitude  (tag_lookup.amplitude),
        .buffer_write,
        .buffer_address (buffer_write_address),
        .buffer_data    (buffer_write_data),
        .sums_tag       (ahead[5:0]),
        .sums_upper,
        .sums_square, .sums_correlation, .sums_energy,
        .done_valid, .done_tag
    );

    entry_t             head;
    head_t              head_fields;
    logic               divide_start, divide_done;
    logic [9:0]         sinr_raw, sinr, bias;
    logic [16:0]        factor_mantissa;
    logic signed [7:0]  factor_shift;
    logic [23:0]        gain;
    // the demapper reads the head only in its idle state, so the queue port is lent to the
    // divider's look-ahead in every other cycle
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            demapper_idle <= 1'b1;
        else
            demapper_idle <= pop || (demapper_idle && queue_count == '0);

    assign head_fields = head_memory[demapper_idle ? queue_read[5:0] : ahead[5:0]];
    assign head = '{head_fields.symbol_end, head_fields.stream, head_fields.index, head_fields.symbol,
                    head_fields.modulation, head_fields.size12, head_fields.status, read_base,
                    head_fields.clip};

    // slicer amplitudes by size and modulation, for the user being pushed and for the look-ahead
    // the front holds a user's modulation and size for at least one cycle before its push,
    // so the amplitude is in the port's output register when the tag copy is written
    assign tag_lookup             = tag_memory[result_tag];
    assign amplitude_address      = {2'b11, push_entry.modulation, lane_tables::SIZE_INDEX[push_entry.size12]};

    // divide ahead of the demapper
    // Every kept user is divided in queue order as soon as its sums are complete, while the
    // demapper still streams the users before it. One result waits in the divider and is
    // copied out when the demapper asks, so the divider can go on to the next user.
    logic        ahead_loaded, ahead_kept, ahead_sums, requested, prepared, asked, take;
    logic [1:0]  ahead_modulation;
    logic [6:0]  ahead_size12;
    logic [5:0]  ahead_size_index;
    logic [1:0]  settle;
    logic        ahead_start;
    divide_reply_t divider_reply;

    assign take        = (prepared || divider_reply.done) && (asked || divide_start);
    assign ahead_start = ahead_loaded && ahead_kept && ahead_sums && settle == 2'd2 && !requested;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead        <= '0;
            ahead_loaded <= 1'b0;
            requested    <= 1'b0;
            prepared     <= 1'b0;
            asked        <= 1'b0;
            divide_done  <= 1'b0;
            settle       <= '0;
        end else begin
            divide_done <= take;
            asked       <= (asked || divide_start) && !take;
            if (divider_reply.done)
                prepared <= 1'b1;
            if (ahead_start)
                requested <= 1'b1;
            if (ahead_loaded && settle != 2'd2)
                settle <= settle + 2'd1;

            // flagged users and symbol ends are passed over, and the look-ahead never falls
            // behind the head, so its slot cannot be written again under it
            if (take || (ahead_loaded && !ahead_kept) || (pop && ahead == queue_read)) begin
                ahead        <= ahead + 7'd1;
                ahead_loaded <= 1'b0;
                requested    <= 1'b0;
                prepared     <= 1'b0;
                settle       <= '0;
            end else if (!ahead_loaded && !demapper_idle && ahead != queue_write) begin
                ahead_loaded <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        ahead_sums <= sums_done[ahead[5:0]];
        if (!ahead_loaded) begin
            ahead_kept       <= !head_fields.symbol_end && head_fields.status == 2'd0;
            ahead_modulation <= head_fields.modulation;
            ahead_size12     <= head_fields.size12;
            ahead_size_index <= head_fields.size_index;
        end
        if (take) begin
            sinr_raw        <= divider_reply.sinr_raw;
            sinr            <= divider_reply.sinr;
            bias            <= divider_reply.bias;
            factor_mantissa <= divider_reply.factor_mantissa;
            factor_shift    <= divider_reply.factor_shift;
            gain            <= divider_reply.gain;
        end
    end

    // estimator completion per tag
    // One bit per tag in distributed RAM, set by the estimator's done and cleared when the
    // look-ahead takes the user's factors, which is the last time the tag's bit is read. A
    // done wins the write port, and a clear that meets one waits in a register. The clear has
    // several cycles to land, because the tag is pushed again only after the demapper has
    // streamed and popped it, and takes are a division apart.
    always_comb begin
        flag_write = 1'b1;
        flag_tag   = flag_clear[5:0];
        flag_value = 1'b0;
        if (flag_clear[6]) begin
            if (done_valid) begin
                flag_tag   = done_tag;
                flag_value = 1'b1;
            end else if (clear_waiting) begin
                flag_tag   = clear_tag;
            end else begin
                flag_tag   = ahead[5:0];
                flag_write = take;
            end
        end
    end

    always_ff @(posedge clk)
        if (flag_write)
            sums_done[flag_tag] <= flag_value;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            clear_waiting <= 1'b0;
        else
            clear_waiting <= (clear_waiting && done_valid) || (take && (clear_waiting || done_valid));

    always_ff @(posedge clk)
        if (take)
            clear_tag <= ahead[5:0];

    assign ahead_amplitude_address = {2'b11, ahead_modulation, ahead_size_index};

    assign divide_request = '{
        start:             ahead_start,
        amplitude_address: ahead_amplitude_address,
        modulation:        ahead_modulation,
        size12:            ahead_size12,
        square_sum:        sums_square,
        correlation_sum:   sums_correlation,
        energy_sum:        sums_energy,
        correction_word:   correction_word
    };

    if (SHARED_DIVIDER) begin : shared
        assign divider_reply = divide_reply;
    end else begin : own
        lane_divider divider (
            .clk, .rst_n,
            .request (divide_request),
            .reply   (divider_reply)
        );
    end

    assign sums_upper         = divider_reply.sums_upper;
    assign correction_address = divider_reply.correction_address;

    logic        word_valid, word_ready;
    logic [49:0] word_data;

    lane_demapper demapper (
        .clk, .rst_n, .lane_index,
        .head_valid     (queue_count != '0),
        .head_entry     (head),
        .head_done      (1'b1),
        .pop, .release_valid, .release_size,
        .divide_start, .divide_done,
        .sinr_raw, .sinr, .bias, .factor_mantissa, .factor_shift, .gain,
        .buffer_address (buffer_read_address),
        .buffer_data    (buffer_read_data),
        .word_valid, .word_data, .word_ready
    );

    lane_writer writer (
        .clk, .rst_n,
        .word_valid, .word_data, .word_ready,
        .packet_valid, .packet_data, .packet_ready, .packet_open, .packet_held,
        .event_flagged_user
    );
endmodule
