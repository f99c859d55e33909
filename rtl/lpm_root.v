// Root pointer table

module lpm_root (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire [23:0] read_vrf,
  output wire [47:0] read_pointer,

  input  wire        write_enable,
  input  wire [5:0]  write_vrf,
  input  wire [11:0] write_pointer,

  input  wire [5:0]  check_vrf,
  output wire [11:0] check_pointer
);

  wire [11:0] entry [0:63];

  genvar vrf;
  genvar port;

  generate
    for (vrf = 0; vrf < 64; vrf = vrf + 1) begin : g_entry
      localparam [5:0] INDEX = vrf;
      wire write_entry = write_enable & (write_vrf == INDEX);
      wire entry_clk;
      reg valid;
      reg [10:0] location;

      // Clear the valid bit in reset
      always @(posedge clk) begin
        if (rst) begin
          valid <= 1'b0;
        end else if (write_entry) begin
          valid <= write_pointer[11];
        end
      end

      // Store bank and base behind a clock gate
      lpm_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_entry),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        location <= write_pointer[10:0];
      end

      assign entry[vrf] = {valid, location};
    end
  endgenerate

  // Read for the four ports
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_read
      assign read_pointer[port*12 +: 12] = entry[read_vrf[port*6 +: 6]];
    end
  endgenerate

  // Read back for the table controller
  assign check_pointer = entry[check_vrf];

endmodule
