// Testbench constants and functions

package wse_tb_pkg;

  // APB register offsets
  localparam logic [11:0] REG_CTRL          = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_IRQ           = 12'h008;
  localparam logic [11:0] REG_STARVE_CYCLES = 12'h00C;
  localparam logic [11:0] REG_CUR_BASE      = 12'h010;
  localparam logic [11:0] REG_PREV_BASE     = 12'h014;
  localparam logic [11:0] REG_VEL_BASE      = 12'h018;
  localparam logic [11:0] REG_OUT_BASE      = 12'h01C;
  localparam logic [11:0] REG_GEOMETRY      = 12'h020;
  localparam logic [11:0] REG_SCALE         = 12'h024;
  localparam logic [11:0] REG_BUDGET        = 12'h028;
  localparam logic [11:0] REG_COEF0         = 12'h02C;
  localparam logic [11:0] REG_ID            = 12'h040;

  // CTRL and STATUS bits
  localparam logic [31:0] CTRL_START  = 32'h1;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h2;

  localparam logic [31:0] ST_BUSY    = 32'h01;
  localparam logic [31:0] ST_DONE    = 32'h02;
  localparam logic [31:0] ST_RD_ERR  = 32'h04;
  localparam logic [31:0] ST_FMT_ERR = 32'h08;
  localparam logic [31:0] ST_WR_ERR  = 32'h10;
  localparam logic [31:0] ST_ABORTED = 32'h20;
  localparam logic [31:0] ST_REFUSED = 32'h40;
  localparam logic [31:0] ST_SYNCED  = 32'h80;
  localparam logic [31:0] ST_STARVED = 32'h100;
  localparam logic [31:0] ST_ERRORS  = ST_RD_ERR | ST_FMT_ERR | ST_WR_ERR;

  localparam logic [31:0] ID_VALUE = 32'h5753_0001;

  // Settings file layout
  localparam int SET_CUR_BASE  = 0;
  localparam int SET_PREV_BASE = 1;
  localparam int SET_VEL_BASE  = 2;
  localparam int SET_OUT_BASE  = 3;
  localparam int SET_GEOMETRY  = 4;
  localparam int SET_SCALE     = 5;
  localparam int SET_BUDGET    = 6;
  localparam int SET_COEF0     = 7;
  localparam int SET_STATUS    = 12;
  localparam int SET_IMG_BASE  = 13;
  localparam int SET_IMG_BEATS = 14;
  localparam int SET_RD_ERRS   = 15;
  localparam int SET_WR_ERRS   = 16;
  localparam int SET_POINTS    = 17;
  localparam int SET_GROUPS    = 18;

  localparam int TILE_POINTS  = 576;
  localparam int TILE_BLOCKS  = 36;

  // Register reset value and readable bits
  function automatic logic [31:0] reset_value(logic [11:0] offset);
    case (offset)
      REG_STATUS:    return ST_BUSY;
      REG_BUDGET:    return 32'h60;
      REG_COEF0:     return -32'sd139947;
      REG_COEF0 + 4: return 32'sd26214;
      REG_COEF0 + 8: return -32'sd3277;
      REG_COEF0 + 12: return 32'sd416;
      REG_COEF0 + 16: return -32'sd29;
      REG_ID:        return ID_VALUE;
      default:       return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] setting_mask(logic [11:0] offset);
    case (offset)
      REG_CUR_BASE, REG_PREV_BASE, REG_VEL_BASE, REG_OUT_BASE: return 32'hFFFF_F800;
      REG_GEOMETRY: return 32'h0FFF_FFFF;
      REG_SCALE:    return 32'h0000_FFFF;
      REG_BUDGET:   return 32'h0000_01FF;
      default:      return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Value that a setting reads back after a write of value
  function automatic logic [31:0] setting_readback(logic [11:0] offset, logic [31:0] value);
    if (offset >= REG_COEF0 && offset <= REG_COEF0 + 16)
      return {{12{value[19]}}, value[19:0]};
    return value & setting_mask(offset);
  endfunction

  function automatic string status_text(logic [31:0] status);
    string text;
    text = $sformatf("0x%02h", status);
    if (status[0]) text = {text, " BUSY"};
    if (status[1]) text = {text, " DONE"};
    if (status[2]) text = {text, " RD_ERR"};
    if (status[3]) text = {text, " FMT_ERR"};
    if (status[4]) text = {text, " WR_ERR"};
    if (status[5]) text = {text, " ABORTED"};
    if (status[6]) text = {text, " REFUSED"};
    if (status[7]) text = {text, " SYNCED"};
    if (status[8]) text = {text, " STARVED"};
    return text;
  endfunction

endpackage
