// SEC-DED encoder

module lpm_ecc_enc (
  input  wire [31:0] data,
  output wire [38:0] code
);

  // Codeword bit assignment
  //
  //   code bits   field       Hamming position
  //   31:0        data[i]     3, 5, 6, 7, 9 to 15, 17 to 31, 33 to 38, in order of i
  //   37:32       check[5:0]  1, 2, 4, 8, 16, 32 (check[k] at 2^k)
  //   38          check[6]    overall parity, makes the XOR of all 39 bits zero
  //
  // check[k] for k < 6 is the XOR of the data bits whose position has bit k set.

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

  reg [5:0] check;
  reg [5:0] position;
  integer i;

  // Accumulate Hamming check bits
  always @(*) begin
    check = 6'd0;
    for (i = 0; i < 32; i = i + 1) begin
      position = data_position(i);
      check = check ^ (position & {6{data[i]}});
    end
  end

  assign code = {^{check, data}, check, data};

endmodule
