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
  (* async_reg = "true" *) logic [1:0] sck_meta, cs_meta, mosi_meta;
  logic sck_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sck_meta  <= '0;
      cs_meta   <= '1;
      mosi_meta <= '0;
      sck_last  <= 1'b0;
    end else begin
      sck_meta  <= {sck_meta[0], spi_sck};
      cs_meta   <= {cs_meta[0], spi_cs_n};
      mosi_meta <= {mosi_meta[0], spi_mosi};
      sck_last  <= sck_meta[1];
    end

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
  logic [6:0]  bit_count;
  logic [7:0]  command;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic [6:0]  next_count;

  assign next_count = bit_count + 7'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bit_count      <= '0;
      command        <= '0;
      shift_in       <= '0;
      shift_out      <= '0;
      bus_address    <= '0;
      bus_write_data <= '0;
      bus_write      <= 1'b0;
      bus_read       <= 1'b0;
    end else begin
      bus_write <= 1'b0;
      bus_read  <= 1'b0;
      if (!selected) begin
        bit_count <= '0;
        shift_out <= '0;
      end else if (sck_rise) begin
        shift_in <= {shift_in[29:0], mosi_bit};
        if (bit_count != 7'd127) bit_count <= next_count;
        if (bit_count >= 7'd32) shift_out <= {shift_out[30:0], 1'b0};

        case (next_count)
          7'd8:  command <= {shift_in[6:0], mosi_bit};
          7'd24: begin
            bus_address <= {shift_in[14:0], mosi_bit};
            bus_read    <= (command == COMMAND_READ);
          end
          7'd32: if (command == COMMAND_READ) shift_out <= bus_read_data;
          7'd56: if (command == COMMAND_WRITE) begin
            bus_write_data <= {shift_in[30:0], mosi_bit};
            bus_write      <= 1'b1;
          end
          default: ;
        endcase
      end
    end

  // read data changes after the sck rising edge that samples the previous
  // bit, and miso comes straight from the shift register to keep that delay
  // near three ctrl_clk cycles
  assign spi_miso = shift_out[31];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) spi_miso_oe <= 1'b0;
    else        spi_miso_oe <= selected;

endmodule
