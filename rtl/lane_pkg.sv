package lane_pkg;

  // coefficient format
  localparam int COEF_WIDTH = 16;
  localparam int COEF_FRACTION = 14;
  localparam int COEF_HALF = 1 << (COEF_FRACTION - 1);

  // output growth over IN_WIDTH
  localparam int DFT3_GROWTH = 2;
  localparam int DFT4_GROWTH = 2;
  localparam int DFT5_GROWTH = 3;
  localparam int DFT7_GROWTH = 4;
  localparam int DFT9_GROWTH = 4;
  localparam int TWIDDLE_GROWTH = 1;

  // A twiddled 9-point row of pass 2 stays below 5.78 of input full scale, so it keeps the
  // width of the 9-point output. The 27- and 35-point sums stay below 17.2 and 22.3.
  localparam int DFT27_GROWTH = 6;
  localparam int DFT35_GROWTH = 6;

  // latencies in clk cycles
  localparam int DFT3_LATENCY = 2;
  localparam int DFT4_LATENCY = 1;
  localparam int DFT5_LATENCY = 3;
  localparam int DFT7_LATENCY = 3;
  localparam int TWIDDLE_LATENCY = 2;
  localparam int DFT9_TWIDDLE_LATENCY = 2;
  localparam int DFT9_LATENCY = 2 * DFT3_LATENCY + DFT9_TWIDDLE_LATENCY;
  localparam int ROUND_LATENCY = 1;

  // folded engines at L = 2, from the vector or column strobe to the whole row or column, and the
  // least spacing of the strobes that they take
  localparam int ROW4_LATENCY = 1;
  localparam int ROW9_LATENCY = 11;
  localparam int ROW7_LATENCY = 3;
  localparam int ROW9_INTERVAL = 4;
  localparam int ROW7_INTERVAL = 1;
  localparam int COLUMN27_LATENCY = 8;
  localparam int COLUMN5_LATENCY = 5;
  localparam int COLUMN_INTERVAL = 2;

  typedef logic signed [COEF_WIDTH-1:0] coef_t;

  // round(cos(2 pi m / P) * 2^14) and round(sin(2 pi m / P) * 2^14), m = 0 .. P-1
  localparam coef_t DFT3_COS [3] = '{16384, -8192, -8192};
  localparam coef_t DFT3_SIN [3] = '{0, 14189, -14189};

  // Winograd products of the 5- and 7-point kernels: the cosine mean less one, the cosine
  // differences, then the sine terms
  localparam coef_t DFT5_WINOGRAD [5] = '{-20480, 9159, 15582, 25212, 5952};
  localparam coef_t DFT7_WINOGRAD [8] = '{-19115, 12031, 12946, 915, 7225, 14333, 5585, -8749};

  localparam coef_t W9_COS [9] = '{16384, 12551, 2845, -8192, -15396, -15396, -8192, 2845, 12551};
  localparam coef_t W9_SIN [9] = '{0, 10531, 16135, 14189, 5604, -5604, -14189, -16135, -10531};

  localparam coef_t W27_COS [27] = '{
    16384, 15942, 14641, 12551, 9784, 6489, 2845, -953, -4699,
    -8192, -11243, -13689, -15396, -16273, -16273, -15396, -13689, -11243,
    -8192, -4699, -953, 2845, 6489, 9784, 12551, 14641, 15942
  };
  localparam coef_t W27_SIN [27] = '{
    0, 3778, 7353, 10531, 13142, 15044, 16135, 16356, 15696,
    14189, 11917, 9003, 5604, 1902, -1902, -5604, -9003, -11917,
    -14189, -15696, -16356, -16135, -15044, -13142, -10531, -7353, -3778
  };

endpackage
