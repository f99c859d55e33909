// SEC-DED decoder

module lpm_ecc_dec (
  input  wire [38:0] code,
  output wire [31:0] data,
  output wire        corrected,
  output wire        uncorrectable
);

  function [5:0] data_position(input integer index);
    integer position;
    integer count;
    begin
      data_position = 6'd0;
      count = 0;
      for (position = 3; position < 39; position = position + 1) begin
        if ((position & (position - 1)) != 0) begin
          if (count == index) begin
            data_position = position[5:0];
          end
          count = count + 1;
        end
      end
    end
  endfunction

  // Form the syndrome
  reg [5:0] syndrome;
  integer bit_index;

  always @(*) begin
    syndrome = code[37:32];
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
      syndrome = syndrome ^ (data_position(bit_index) & {6{code[bit_index]}});
    end
  end

  wire parity_error = ^code;

  // Three or more flipped bits can point past the last position (38); such a
  // syndrome is reported as uncorrectable rather than as a correction.
  wire syndrome_unused = syndrome > 6'd38;

  // Flip the data bit that the syndrome names
  genvar i;
  wire [31:0] flip;

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_flip
      assign flip[i] = parity_error & (syndrome == data_position(i));
    end
  endgenerate

  assign data = code[31:0] ^ flip;
  assign corrected = parity_error & !syndrome_unused;
  assign uncorrectable = (syndrome != 6'd0) & (!parity_error | syndrome_unused);

endmodule
