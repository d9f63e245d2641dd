module rx_lane_writer
  import rx_pkg::*;
#(
  parameter int DEPTH_LOG2 = 9,
  parameter int RESERVE = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        record_valid,
  input  logic [35:0] record,
  input  logic        abort_request,

  output logic        lane_valid,
  output logic [35:0] lane_data,
  input  logic        lane_ready,
  input  logic        lane_open,

  output logic        sample_dropped,
  output logic        record_dropped
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  // one-hot lane state
  logic                waiting;
  logic                running;
  logic                dropping;
  logic                in_sample;
  logic                in_control;
  logic                in_start;
  logic [35:0]         in_record;
  logic                in_abort;
  logic [7:0]          symbol_number;
  logic                room;
  logic                sample_room;
  logic                admit;
  logic                admit_abort;
  logic                dropping_next;
  logic                waiting_next;
  logic                running_next;
  logic                room_next;
  logic                sample_room_next;
  logic                start_ready;
  logic                control_ready;
  logic                sample_ready;
  logic                push;
  logic [35:0]         write_data;

  logic [DEPTH_LOG2:0] level;
  logic                level_zero;
  logic                level_one;
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] read_pointer_next;
  logic [DEPTH_LOG2:0] read_next;
  logic                pop;
  // the queue memory is read at the write address only while the queue is
  // empty, so yosys is told to leave that collision undefined instead of
  // emulating it in logic
  (* no_rw_check *)
  logic [35:0]         memory [DEPTH];
  logic [35:0]         memory_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_sample <= 1'b0;
      in_control <= 1'b0;
      in_start <= 1'b0;
      in_abort <= 1'b0;
    end else begin
      in_sample <= record_valid && record[35:33] == KIND_SAMPLE;
      in_control <= record_valid && record[35:33] != KIND_SAMPLE;
      in_start <= record_valid && record[35:33] == KIND_START;
      in_abort <= abort_request;
    end

  always_ff @(posedge clk)
    in_record <= record;

  // admission decides a cycle ahead of the queue write and sees the level two
  // cycles late, so both limits keep two entries in hand
  assign room_next = below(16'(level), 16'(DEPTH - 2));
  assign sample_room_next = below(16'(level), 16'(DEPTH - RESERVE - 2));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      room <= 1'b1;
      sample_room <= 1'b1;
    end else begin
      room <= room_next;
      sample_room <= sample_room_next;
    end

  // samples only below the reserve, so control records always fit; an abort
  // never meets a record because loss is only declared at a sync block.
  // admit drives the queue write enable, so the products of state and input
  // kind are registered from their next values to keep it two levels deep
  assign admit = (room && (start_ready || control_ready || dropping)) || sample_ready;
  assign admit_abort = dropping || in_abort;
  assign dropping_next = lane_open && (((running && (in_abort || in_control)) || dropping) && !room);
  assign waiting_next = !lane_open || (waiting && !(in_start && room)) || (room && ((running && in_abort) || dropping));
  assign running_next = lane_open && ((waiting && in_start && room) || (running && !in_abort && !(in_control && !room)));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_ready <= 1'b0;
      control_ready <= 1'b0;
      sample_ready <= 1'b0;
    end else begin
      start_ready <= waiting_next && record_valid && record[35:33] == KIND_START;
      control_ready <= running_next && (abort_request || (record_valid && record[35:33] != KIND_SAMPLE));
      sample_ready <= running_next && record_valid && record[35:33] == KIND_SAMPLE && sample_room_next;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      waiting <= 1'b1;
      running <= 1'b0;
      dropping <= 1'b0;
      push <= 1'b0;
      sample_dropped <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      push <= admit && lane_open;
      sample_dropped <= lane_open && running && in_sample && !sample_room;
      record_dropped <= lane_open && running && in_control && !room;

      waiting <= waiting_next;
      running <= running_next;
      dropping <= dropping_next;
    end

  always_ff @(posedge clk)
    if (room && in_start && (waiting || running)) symbol_number <= in_record[31:24];

  // an abort record has its low bits clear
  assign write_data = admit_abort ? {KIND_ABORT, 1'b0, symbol_number, 24'd0} : in_record;

  // record queue, first word fall through
  assign pop = lane_valid && lane_ready;
  assign read_next = pop ? read_pointer_next : read_pointer;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      level <= '0;
      level_zero <= 1'b1;
      level_one <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pointer_next <= (DEPTH_LOG2 + 1)'(1);
    end else if (!lane_open) begin
      level <= '0;
      level_zero <= 1'b1;
      level_one <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pointer_next <= (DEPTH_LOG2 + 1)'(1);
    end else begin
      if (admit) write_pointer <= write_pointer + 1'b1;
      if (push && !pop) begin
        level <= level + 1'b1;
        level_zero <= 1'b0;
        level_one <= level_zero;
      end else if (pop && !push) begin
        level <= level - 1'b1;
        level_zero <= level_one;
        level_one <= level == (DEPTH_LOG2 + 1)'(2);
      end
      read_pointer <= read_next;
      if (pop) read_pointer_next <= read_pointer_next + 1'b1;
    end

  // an entry is written a cycle before push counts it, so it is in the
  // memory by the time it can become the head and the head needs no bypass
  always_ff @(posedge clk) begin
    if (admit && lane_open) memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    memory_data <= memory[read_next[DEPTH_LOG2-1:0]];
  end

  assign lane_valid = lane_open && !level_zero;
  assign lane_data = memory_data;

endmodule
