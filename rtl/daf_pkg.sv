// Shared sizes and field positions of the detection association engine.
package daf_pkg;

  // HASH GEOMETRY
  localparam int HASH_WAYS = 4;                    // ways per bucket, one 256x64 SRAM each
  localparam int LANES = 4;
  localparam int BUCKETS = 256;                    // buckets per lane
  localparam int CANDIDATES = LANES * HASH_WAYS;   // candidate set in the association
  localparam int FILL_BITS = $clog2(HASH_WAYS + 1);

  // LIST SIZES
  localparam int MAX_RECORDS = 1024;
  localparam int ID_BITS = 10;
  localparam int COUNT_BITS = 11;

  // RECORD FIELDS
  localparam int RANGE_LSB = 0;                    // unsigned, 1/32 m
  localparam int RANGE_BITS = 14;
  localparam int VELOCITY_LSB = 14;                // signed, 1/16 m/s
  localparam int VELOCITY_BITS = 12;
  localparam int AZIMUTH_LSB = 26;                 // signed, 1/16 degree
  localparam int AZIMUTH_BITS = 11;
  localparam int ELEVATION_LSB = 37;               // signed, 1/8 degree
  localparam int ELEVATION_BITS = 9;
  localparam int SNR_LSB = 46;                     // unsigned, 1 dB
  localparam int SNR_BITS = 6;
  localparam int EXP_RANGE_LSB = 52;               // variance exponents, 3 bits each
  localparam int EXP_VELOCITY_LSB = 55;
  localparam int EXP_AZIMUTH_LSB = 58;
  localparam int EXP_ELEVATION_LSB = 61;
  localparam int EXP_BITS = 3;

  // HEADER BEAT FIELDS
  localparam int HDR_KIND_LSB = 0;                 // 0 long-range, 1 short-range
  localparam int HDR_COUNT_LSB = 16;
  localparam int HDR_EGO_SPEED_LSB = 32;           // signed, 1/16 m/s
  localparam int HDR_YAW_RATE_LSB = 48;            // signed, 1/16 degree/s
  localparam int HDR_INTERVAL_LSB = 64;            // unsigned, 2^-12 s
  localparam int HDR_FIELD_BITS = 12;

  // OUTPUT KINDS
  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_FUSED = 2'd1;
  localparam logic [1:0] KIND_SHORT = 2'd2;
  localparam logic [1:0] KIND_LONG = 2'd3;

  // QUERY TAGS
  localparam logic [1:0] TAG_QUERY = 2'd1;
  localparam logic [1:0] TAG_REBID = 2'd2;
  localparam logic [1:0] TAG_SCAN = 2'd3;

  // COST AND AUCTION
  localparam int COST_BITS = 16;
  localparam int REBID_SLOTS = 32;                 // reservations shared by queries in flight and queued rebids
  localparam int RETRY_CONTEXTS = 4;               // losers that bid again without a query
  localparam int SCAN_CREDITS = 4;                 // scan requests whose results are not yet consumed

  // PARTITION LATENCIES
  localparam int LANE_QUERY_LATENCY = 5;           // qry_ port to cand_ port, in core_clk cycles
  localparam int LANE_INSERT_LATENCY = 4;          // ins_ port to ins_overflow_ port

  // Assertions hold off for this many edges after power-up. Until the bench's reset has passed
  // the reset registers of every level, flops keep their power-up values, which gate-level runs
  // randomize.
  localparam int POWER_UP_EDGES = 4;

  // CANDIDATE BUS
  localparam int CAND_WAY_BITS = 1 + ID_BITS + 64;
  localparam int CAND_BUS_BITS = 1 + 2 + ID_BITS + HASH_WAYS * CAND_WAY_BITS;

  // SCAN CHAINS
  localparam int LANE_SCAN_CHAINS = 2;
  localparam int ASSOC_SCAN_CHAINS = 2;
  localparam int TOP_CORE_SCAN_CHAINS = 2;
  localparam int TOP_FABRIC_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + ASSOC_SCAN_CHAINS
                             + TOP_CORE_SCAN_CHAINS + TOP_FABRIC_SCAN_CHAINS;

  // CONFIGURATION DEFAULTS
  localparam logic [3:0] DEFAULT_RANGE_SHIFT = 4'd6;
  localparam logic [2:0] DEFAULT_AZIMUTH_SHIFT = 3'd5;
  localparam logic [3:0] DEFAULT_WEIGHT_RANGE = 4'd2;
  localparam logic [3:0] DEFAULT_WEIGHT_VELOCITY = 4'd2;
  localparam logic [3:0] DEFAULT_WEIGHT_AZIMUTH = 4'd2;
  localparam logic [15:0] DEFAULT_GATE = 16'd64;

endpackage
