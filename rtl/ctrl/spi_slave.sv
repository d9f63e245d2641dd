module spi_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  output logic        bus_write,
  output logic        bus_read,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic [31:0] bus_read_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  // pin synchronizers, all three through the same depth so that mosi is
  // seen together with the sck edge that samples it
  (* async_reg = "true" *) logic [1:0] sck_meta, mosi_meta;
  logic sck_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sck_meta  <= '0;
      mosi_meta <= '0;
      sck_last  <= 1'b0;
    end else begin
      sck_meta  <= {sck_meta[0], spi_sck};
      mosi_meta <= {mosi_meta[0], spi_mosi};
      sck_last  <= sck_meta[1];
    end

  // The cs_n synchronizer has no reset and samples the pin through a reset,
  // so the first cycle after the release sees the real pin level. A reset
  // value here would arm the slave inside a frame that began during reset.
  // verilator lint_off PROCASSINIT
  (* async_reg = "true" *) logic [1:0] cs_meta = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk)
    cs_meta <= {cs_meta[0], spi_cs_n};

  // a frame counts only from a falling cs_n, so a reset released in
  // mid-frame does not take the frame's tail for a new one
  logic armed, selected, sck_rise, mosi_bit;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)          armed <= 1'b0;
    else if (cs_meta[1]) armed <= 1'b1;

  assign selected = armed && !cs_meta[1];
  assign sck_rise = selected && sck_meta[1] && !sck_last;
  assign mosi_bit = mosi_meta[1];

  // frame
  // One shift register takes every bit of the frame and doubles as the write
  // data, which is only looked at while bus_write is high.
  logic [6:0] bit_count, next_count;
  logic [7:0] command;
  logic       write_frame, read_frame, read_bit;

  assign next_count = bit_count + 7'd1;
  assign command    = {bus_write_data[6:0], mosi_bit};
  assign read_bit   = read_frame && next_count[6:5] == 2'b01 && bus_read_data[~next_count[4:0]];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bit_count      <= '0;
      write_frame    <= 1'b0;
      read_frame     <= 1'b0;
      bus_write      <= 1'b0;
      bus_read       <= 1'b0;
      spi_miso       <= 1'b0;
    end else begin
      bus_write <= 1'b0;
      bus_read  <= 1'b0;
      if (!selected) begin
        bit_count <= '0;
        spi_miso  <= 1'b0;
      end else if (sck_rise) begin
        if (bit_count != 7'd127) bit_count <= next_count;
        spi_miso <= read_bit;

        case (next_count)
          7'd8: begin
            write_frame <= command == COMMAND_WRITE;
            read_frame  <= command == COMMAND_READ;
          end
          7'd24: bus_read <= read_frame;
          7'd56: bus_write <= write_frame;
          default: ;
        endcase
      end
    end

  always_ff @(posedge clk)
    if (sck_rise) begin
      bus_write_data <= {bus_write_data[30:0], mosi_bit};
      if (next_count == 7'd24) bus_address <= {bus_write_data[14:0], mosi_bit};
    end

  // miso changes after the sck rising edge that samples the previous bit and
  // comes straight from its flip-flop, which keeps that delay near three
  // ctrl_clk cycles
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) spi_miso_oe <= 1'b0;
    else        spi_miso_oe <= selected;

endmodule
