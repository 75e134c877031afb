// Shared types and sizes of the in-loop filter.
package ilf_pkg;

  localparam int SAMPLE_BITS = 10;
  localparam int WORD_BITS = 256;
  localparam int WORD_SAMPLES = 25;

  typedef logic [9:0] sample_t;

  // SAO PARAMETERS OF ONE COMPONENT
  typedef struct packed {
    logic [3:0][7:0] offset;            // signed, offset[0] in the low byte
    logic [4:0]      band_pos2;         // first band of the second pair
    logic [4:0]      band_pos;          // first band of the first pair
    logic [1:0]      eo_class;          // 0 hor, 1 ver, 2 135 deg, 3 45 deg
    logic [1:0]      kind;              // 0 off, 1 band, 2 edge
  } sao_par_t;

  // CTU PARAMETER RECORD
  typedef struct packed {
    sao_par_t [2:0] sao;                // [0] Y, [1] Cb, [2] Cr
    logic [3:0]     alf_set;            // luma filter set from the region map
    logic [2:0]     alf_en;             // bit 0 Y, bit 1 Cb, bit 2 Cr
    logic [6:0]     qp_cr;
    logic [6:0]     qp_cb;
    logic [6:0]     qp_y;
  } ctu_par_t;

  // EDGE FLAGS OF ONE CTU
  typedef struct packed {
    logic [63:0][1:0] edge_h;           // block by*8+bx, its top edge
    logic [63:0][1:0] edge_v;           // block by*8+bx, its left edge
  } ctu_edge_t;

  // PICTURE AND PASS DESCRIPTOR
  typedef struct packed {
    logic [11:0] width;                 // luma samples
    logic [11:0] height;
    logic        bit_depth_10;
    logic        dbk_en;
    logic [4:0]  alpha_offset;          // signed
    logic [4:0]  beta_offset;           // signed
    logic [2:0]  alf_pic_en;            // Y, Cb, Cr
  } pic_t;

  typedef struct packed {
    pic_t        pic;
    logic [5:0]  cx;
    logic [5:0]  cy;
    logic [6:0]  cw;                    // luma width of the CTU, 8..64
    logic [6:0]  ch;                    // luma height of the CTU, 8..64
    logic        first_col;
    logic        last_col;
    logic        first_row;
    logic        last_row;
    logic        last_of_picture;
  } pass_t;

  // TAG OF A STREAM BEAT BETWEEN FILTER STAGES
  typedef struct packed {
    logic [1:0]  plane;
    logic [11:0] x;                     // plane column of lane 0
    logic [11:0] y;
    logic        first_of_pass;
    logic        last_of_pass;
    logic        row_start;
    logic        row_end;
  } beat_tag_t;

  // LINE-BUFFER BANKS
  localparam int LUMA_BANKS = 5;
  localparam int CHROMA_BANKS = 4;
  localparam int BANKS = LUMA_BANKS + CHROMA_BANKS;

endpackage
