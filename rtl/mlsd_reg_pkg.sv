// Register map

package mlsd_reg_pkg;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_DOMAIN = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h010;
  localparam logic [11:0] ADDR_DECIM = 12'h014;
  localparam logic [11:0] ADDR_EPOCH = 12'h018;
  localparam logic [11:0] ADDR_COMMIT = 12'h01C;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_WINDOWS = 12'h024;
  localparam logic [11:0] ADDR_DROPS = 12'h028;
  localparam logic [11:0] ADDR_EPOCHS = 12'h030;
  localparam logic [11:0] ADDR_STAT_DROPS = 12'h034;
  localparam logic [11:0] ADDR_STAT_SUM = 12'h03C;
  localparam logic [11:0] ADDR_STAT_COUNT = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4D4C5344;
  localparam logic [7:0] DECIM_RESET = 8'h08;
  localparam logic [4:0] EPOCH_RESET = 5'h0C;

  function automatic logic is_fabric(input logic [11:0] address);
    return address == ADDR_ID || address == ADDR_DOMAIN;
  endfunction

  // CTRL to DROPS
  function automatic logic is_core_local(input logic [11:0] address);
    return address[1:0] == 2'b00 && address >= ADDR_CTRL && address <= ADDR_DROPS;
  endfunction

  // EPOCHS to STAT_COUNT, LEVEL at 0x100 to 0x1FC, COEF at 0x200 to 0x20C
  function automatic logic is_adapt(input logic [11:0] address);
    logic statistic;
    logic level;
    logic coefficient;
    statistic = address >= ADDR_EPOCHS && address <= ADDR_STAT_COUNT;
    level = address[11:8] == 4'h1;
    coefficient = address[11:4] == 8'h20;
    return address[1:0] == 2'b00 && (statistic || level || coefficient);
  endfunction

  function automatic logic is_mapped(input logic [11:0] address);
    return is_fabric(address) || is_core_local(address) || is_adapt(address);
  endfunction

  function automatic logic is_read_only(input logic [11:0] address);
    case (address)
      ADDR_ID,
      ADDR_DOMAIN,
      ADDR_WINDOWS,
      ADDR_DROPS,
      ADDR_EPOCHS,
      ADDR_STAT_DROPS,
      ADDR_STAT_SUM,
      ADDR_STAT_COUNT: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

endpackage
