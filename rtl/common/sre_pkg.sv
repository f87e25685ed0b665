// ----------------------------------------------------------------------------
// sre_pkg.sv          Sizes and formats shared by every level
// ----------------------------------------------------------------------------

package sre_pkg;

  // Sizing parameter
  localparam int MERGE_W        = 4;
  localparam int REQ_INTERVAL   = 1024 / MERGE_W;

  // Peers and requests
  localparam int MAX_PEERS      = 16;
  localparam int NUM_PORTS      = 4;
  localparam int PEER_W         = 4;
  localparam int PEERS_W        = 5;
  localparam int TAG_W          = 8;
  localparam int LIST_LEN       = 64;

  // Receive port beats
  localparam int BEAT_W         = 512;
  localparam int BEAT_ENTRIES   = 8;
  localparam int RX_ENTRY_W     = 64;
  localparam int SHARD_BEATS    = 9;
  localparam int RX_CREDITS     = 16;

  // Keys and bank words
  localparam int TOKEN_W        = 18;
  localparam int KEY_W          = 32 + TOKEN_W;
  localparam int ENTRY_W        = KEY_W + 1;
  localparam int NUM_BANKS      = 16;
  localparam int BANK_WORDS     = 64;
  localparam int BANK_ADDR_W    = 6;
  localparam int BANK_DATA_W    = 64;
  localparam int RUN_SLOTS      = 16;
  localparam int SLOT_W         = 4;

  // Chain links
  localparam int CHAIN_ENTRIES  = 16;
  localparam int CHAIN_W        = CHAIN_ENTRIES * ENTRY_W;
  localparam int CHAIN_BEATS    = LIST_LEN / CHAIN_ENTRIES;

  // Statistics links
  localparam int STAT_W         = TAG_W + PEER_W + 32 + 32;
  localparam int STAT_CREDITS   = 4;

  // Egress entries
  localparam int PROB_W         = 22;
  localparam int PROB_FRAC      = 21;
  localparam int EG_BEATS       = LIST_LEN / BEAT_ENTRIES;

  // Configuration
  localparam int SCAN_CHAINS    = 8;
  localparam int STS_LANE_W     = 6;
  localparam int STS_NORM_W     = 2;

  // Lane status events
  localparam int EV_NAN_LOGIT   = 0;
  localparam int EV_INF_LOGIT   = 1;
  localparam int EV_ID_OVERFLOW = 2;
  localparam int EV_HEADER      = 3;
  localparam int EV_UNSORTED    = 4;
  localparam int EV_CHAIN_TAG   = 5;

  // Normalization status events
  localparam int EV_BAD_STATS   = 0;
  localparam int EV_ZERO_SUM    = 1;

endpackage
