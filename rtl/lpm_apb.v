// APB register file

module lpm_apb #(
  parameter BANKS = 8
) (
  input  wire        pclk,
  input  wire        apb_rst,

  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [20:0] paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [31:0] pwdata,
  output wire [31:0] prdata,
  output wire        pready,
  output wire        pslverr,

  output wire        start,
  output reg  [2:0]  start_op,
  output wire [2:0]  start_level,
  output wire [3:0]  start_bank,
  output wire [10:0] start_index,
  output wire [38:0] start_data,
  input  wire        cdc_ready,
  input  wire        cdc_done,
  input  wire        cdc_aborted,
  input  wire [31:0] cdc_rdata,
  input  wire [1:0]  cdc_ecc,
  input  wire        core_reset_seen
);

  localparam [3:0] BANK_COUNT = BANKS;

  localparam [2:0] OP_NONE = 3'd0;
  localparam [2:0] OP_TABLE_WRITE = 3'd1;
  localparam [2:0] OP_TABLE_READ = 3'd2;
  localparam [2:0] OP_ROOT_WRITE = 3'd3;
  localparam [2:0] OP_ROOT_READ = 3'd4;
  localparam [2:0] OP_COUNT_READ = 3'd5;
  localparam [2:0] OP_COUNT_CLEAR = 3'd6;

  localparam [5:0] INJECT_DATA = 6'd0;
  localparam [5:0] INJECT_CHECK = 6'd1;
  localparam [5:0] TABLE_ECC = 6'd2;
  localparam [5:0] ERR_COUNT = 6'd3;
  localparam [5:0] ERR_CLEAR = 6'd4;
  localparam [5:0] CONFIG = 6'd5;

  localparam [31:0] CONFIG_VALUE = {16'd0, 8'd32, 4'd5, BANK_COUNT};

  reg [31:0] inject_data;
  reg [6:0] inject_check;
  reg [1:0] table_ecc;

  // Decode the address
  wire table_access = !paddr[20];
  wire [2:0] table_level = paddr[19:17];
  wire [3:0] table_bank = paddr[16:13];
  wire table_legal = (table_level <= 3'd4) & (table_bank < BANK_COUNT);
  wire root_access = paddr[20] & (paddr[19:8] == 12'h000);
  wire register_access = paddr[20] & (paddr[19:8] == 12'h001);
  wire [5:0] register_index = paddr[7:2];

  always @(*) begin
    if (table_access) begin
      start_op = !table_legal ? OP_NONE : pwrite ? OP_TABLE_WRITE : OP_TABLE_READ;
    end else if (root_access) begin
      start_op = pwrite ? OP_ROOT_WRITE : OP_ROOT_READ;
    end else if (register_access && register_index == ERR_COUNT && !pwrite) begin
      start_op = OP_COUNT_READ;
    end else if (register_access && register_index == ERR_CLEAR && pwrite) begin
      start_op = OP_COUNT_CLEAR;
    end else begin
      start_op = OP_NONE;
    end
  end

  wire core_access = start_op != OP_NONE;
  wire inject_access = register_access & ((register_index == INJECT_DATA) | (register_index == INJECT_CHECK));
  wire status_read = register_access & !pwrite & ((register_index == TABLE_ECC) | (register_index == CONFIG));
  wire local_access = inject_access | status_read;

  // Read the local registers
  reg [31:0] local_rdata;

  always @(*) begin
    case (register_index)
      INJECT_DATA: local_rdata = inject_data;
      INJECT_CHECK: local_rdata = {25'd0, inject_check};
      TABLE_ECC: local_rdata = {30'd0, table_ecc};
      CONFIG: local_rdata = CONFIG_VALUE;
      default: local_rdata = 32'd0;
    endcase
  end

  // Encode table writes and apply the injection masks
  wire [38:0] code;

  lpm_ecc_enc u_encode (
    .data (pwdata),
    .code (code)
  );

  assign start_level = table_level;
  assign start_bank = table_bank;
  assign start_index = table_access ? paddr[12:2] : {5'd0, paddr[7:2]};
  assign start_data = root_access ? {27'd0, pwdata[11:0]} : code ^ {inject_check, inject_data};

  // Step through one transfer
  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] WAIT = 2'd1;
  localparam [1:0] BUSY = 2'd2;
  localparam [1:0] RESPOND = 2'd3;

  reg [1:0] state;
  reg error;
  reg [31:0] read_data;

  wire begin_access = (state == IDLE) & psel;
  wire send = (begin_access & core_access) | (state == WAIT);

  assign start = send & !core_reset_seen & cdc_ready;

  always @(posedge pclk) begin
    if (apb_rst) begin
      state <= IDLE;
      error <= 1'b0;
      read_data <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (psel && !core_access) begin
            state <= RESPOND;
            error <= !local_access;
            read_data <= (local_access && !pwrite) ? local_rdata : 32'd0;
          end else if (psel && core_reset_seen) begin
            state <= RESPOND;
            error <= 1'b1;
          end else if (psel) begin
            state <= cdc_ready ? BUSY : WAIT;
          end
        end
        WAIT: begin
          if (core_reset_seen) begin
            state <= RESPOND;
            error <= 1'b1;
          end else if (cdc_ready) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (cdc_done) begin
            state <= RESPOND;
            error <= cdc_aborted;
            read_data <= (!pwrite && !cdc_aborted) ? cdc_rdata : 32'd0;
          end
        end
        default: begin
          if (psel && penable) begin
            state <= IDLE;
            error <= 1'b0;
            read_data <= 32'd0;
          end
        end
      endcase
    end
  end

  // Write the local registers
  always @(posedge pclk) begin
    if (apb_rst) begin
      inject_data <= 32'd0;
      inject_check <= 7'd0;
    end else if (begin_access && inject_access && pwrite) begin
      if (register_index == INJECT_DATA) begin
        inject_data <= pwdata;
      end else begin
        inject_check <= pwdata[6:0];
      end
    end
  end

  // Record the outcome of a table read
  always @(posedge pclk) begin
    if (apb_rst) begin
      table_ecc <= 2'd0;
    end else if (state == BUSY && cdc_done && !cdc_aborted && table_access && !pwrite) begin
      table_ecc <= cdc_ecc;
    end
  end

  // Drive the response
  // Gate the response with the reset, because its registers can be loaded at
  // the edge where the reset asserts.
  assign pready = (state == RESPOND) & !apb_rst;
  assign pslverr = error & !apb_rst;
  assign prdata = read_data & {32{!apb_rst}};

endmodule
