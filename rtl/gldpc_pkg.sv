package gldpc_pkg;

  // pipeline
  localparam int L_SPC = 5;
  localparam int L_HAM = 7;
  localparam int LOOP_LIMIT = 18;

  // check rules
  localparam int OFFSET = 1;
  localparam int BETA = 6;

  // message format
  localparam int MSG_W = 4;
  localparam logic signed [MSG_W-1:0] MSG_MAX = 4'sd7;

  // tile row maps f_q(b), q = 0 to 3; f_{q+4}(b) = f_q(b) + 4
  localparam logic [2:0] F_MAP [0:3][0:7] = '{
    '{3'd1, 3'd2, 3'd7, 3'd3, 3'd6, 3'd5, 3'd4, 3'd0},
    '{3'd3, 3'd2, 3'd7, 3'd4, 3'd1, 3'd0, 3'd6, 3'd5},
    '{3'd0, 3'd4, 3'd6, 3'd3, 3'd7, 3'd1, 3'd2, 3'd5},
    '{3'd0, 3'd3, 3'd1, 3'd7, 3'd5, 3'd6, 3'd2, 3'd4}
  };

  // lane wiring sigma_{h,b}(i): tile check of lane i before the group offset
  localparam logic [2:0] SIGMA [0:1][0:7][0:7] = '{
    '{'{3'd7, 3'd6, 3'd0, 3'd1, 3'd4, 3'd5, 3'd3, 3'd2},
      '{3'd4, 3'd6, 3'd1, 3'd7, 3'd5, 3'd3, 3'd2, 3'd0},
      '{3'd6, 3'd4, 3'd0, 3'd2, 3'd3, 3'd1, 3'd7, 3'd5},
      '{3'd2, 3'd6, 3'd3, 3'd7, 3'd4, 3'd0, 3'd5, 3'd1},
      '{3'd7, 3'd4, 3'd6, 3'd5, 3'd2, 3'd3, 3'd1, 3'd0},
      '{3'd3, 3'd0, 3'd6, 3'd5, 3'd7, 3'd4, 3'd2, 3'd1},
      '{3'd5, 3'd2, 3'd4, 3'd3, 3'd1, 3'd6, 3'd0, 3'd7},
      '{3'd2, 3'd6, 3'd4, 3'd0, 3'd3, 3'd7, 3'd1, 3'd5}},
    '{'{3'd7, 3'd6, 3'd1, 3'd0, 3'd5, 3'd4, 3'd3, 3'd2},
      '{3'd5, 3'd7, 3'd2, 3'd4, 3'd6, 3'd0, 3'd1, 3'd3},
      '{3'd5, 3'd7, 3'd1, 3'd3, 3'd2, 3'd0, 3'd4, 3'd6},
      '{3'd4, 3'd0, 3'd5, 3'd1, 3'd6, 3'd2, 3'd3, 3'd7},
      '{3'd4, 3'd7, 3'd5, 3'd6, 3'd2, 3'd3, 3'd0, 3'd1},
      '{3'd5, 3'd6, 3'd0, 3'd3, 3'd2, 3'd1, 3'd7, 3'd4},
      '{3'd2, 3'd5, 3'd4, 3'd3, 3'd6, 3'd1, 3'd0, 3'd7},
      '{3'd2, 3'd6, 3'd0, 3'd4, 3'd3, 3'd7, 3'd5, 3'd1}}
  };

  // group offset o(m, q, h, b) = (U_MUL[h][b] * m + V_MUL[h][b] * q) mod 8
  localparam logic [2:0] U_MUL [0:1][0:7] = '{
    '{3'd2, 3'd1, 3'd6, 3'd3, 3'd7, 3'd6, 3'd6, 3'd1},
    '{3'd2, 3'd3, 3'd6, 3'd3, 3'd7, 3'd6, 3'd6, 3'd5}
  };
  localparam logic [2:0] V_MUL [0:1][0:7] = '{
    '{3'd2, 3'd3, 3'd2, 3'd6, 3'd1, 3'd2, 3'd6, 3'd1},
    '{3'd2, 3'd5, 3'd6, 3'd6, 3'd1, 3'd2, 3'd6, 3'd3}
  };

endpackage
