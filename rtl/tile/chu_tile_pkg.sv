// ---------------------------------------------------------------------------
// chu_tile_pkg.sv : tile field widths and layouts
// ---------------------------------------------------------------------------
package chu_tile_pkg;

  // -------------------------------------------------------------------------
  // Widths
  // -------------------------------------------------------------------------
  localparam int COORD_W        = 21;
  localparam int RADIUS_W       = 17;
  localparam int RAW_RADIUS_W   = 10;
  localparam int NORMAL_POINT_W = 14;
  localparam int SHIFT_W        = 4;
  localparam int TMAX_W         = 18;
  localparam int SLOT_W         = 5;
  localparam int INDEX_W        = 11;
  localparam int COEF_W         = 18;
  localparam int COEFS          = 6;
  localparam int PARAM_W        = 15;
  localparam int PARAM_ONE      = 16384;

  // -------------------------------------------------------------------------
  // Survivor side data
  // -------------------------------------------------------------------------
  // Bit 0 holds u[0][0]. The u and v points are normalized with the common
  // shift, w is in ray space and r is the stored radius before the patch scale.
  typedef struct packed {
    logic [INDEX_W-1:0]                  index;
    logic [SLOT_W-1:0]                   slot;
    logic [TMAX_W-1:0]                   tmax;
    logic [3:0][RAW_RADIUS_W-1:0]        r;
    logic [3:0][COORD_W-1:0]             w;
    logic [SHIFT_W-1:0]                  shift;
    logic [3:0][NORMAL_POINT_W-1:0]      v;
    logic [3:0][NORMAL_POINT_W-1:0]      u;
  } side_t;

  localparam int SIDE_W = $bits(side_t);

  // -------------------------------------------------------------------------
  // Coefficients of f(t)
  // -------------------------------------------------------------------------
  // c0 in bits 17:0, c5 in bits 107:90, each signed.
  typedef logic [COEFS-1:0][COEF_W-1:0] coefs_t;

  localparam int COEFS_W = $bits(coefs_t);

  // -------------------------------------------------------------------------
  // Result token
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic [15:0]        nz;
    logic [15:0]        ny;
    logic [15:0]        nx;
    logic [INDEX_W-1:0] index;
    logic [15:0]        u;
    logic [17:0]        t;
    logic               hit;
    logic [SLOT_W-1:0]  slot;
  } token_t;

  localparam int TOKEN_W = $bits(token_t);

endpackage
