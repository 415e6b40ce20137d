package tilcara_pkg;

  // engine count, set from the trial synthesis
  localparam int ENGINES = 3;

  localparam int SLOTS = 64;
  localparam int SLOT_BITS = 6;

  // QUIC versions
  localparam logic [31:0] VERSION_1 = 32'h0000_0001;
  localparam logic [31:0] VERSION_2 = 32'h6b33_43cf;

  // token format
  localparam logic [7:0] TOKEN_FORMAT = 8'hA7;
  localparam int TOKEN_BYTES = 24;

  // context row fields (bit positions in the 1024-bit slot row)
  localparam int CTX_DCID_LSB = 0;      // 160 bits, DCID byte 0 at bits 159:152
  localparam int CTX_DCID_LEN_LSB = 160; // 5 bits
  localparam int CTX_V2_BIT = 165;
  localparam int CTX_UNCHECKED_BIT = 166;
  localparam int CTX_TOKEN_OURS_BIT = 167;
  localparam int CTX_SAMPLE_LSB = 256;   // 128 bits, sample byte 0 at bits 383:376
  localparam int CTX_FIRST_BYTE_LSB = 384; // 8 bits, still protected
  localparam int CTX_LENGTH_LSB = 392;   // 16 bits, Length field saturated at 65535
  localparam int CTX_HANDLE_LSB = 408;   // 16 bits
  localparam int CTX_BUCKET_LSB = 424;   // 11 bits
  localparam int CTX_TOKEN_LSB = 512;    // 192 bits, token byte 0 at bits 703:696
  localparam int CTX_PORT_LSB = 704;     // 16 bits
  localparam int CTX_TOKEN_EPOCH_LSB = 720; // 12 bits, high bits of the token's epoch, written by the token check
  localparam int CTX_ADDRESS_LSB = 768;  // 128 bits, address byte 0 at bits 895:888

  // verdict word
  localparam int VERDICT_HANDLE_LSB = 48;  // 16 bits
  localparam int VERDICT_ACTION_LSB = 46;  // 2 bits
  localparam int VERDICT_REASON_LSB = 42;  // 4 bits
  localparam int VERDICT_V2_BIT = 41;
  localparam int VERDICT_TOKEN_BIT = 40;
  localparam int VERDICT_KEY_SLOT_LSB = 36; // 4 bits
  localparam int VERDICT_PN_LEN_LSB = 34;  // 2 bits, packet-number length minus one
  localparam int VERDICT_TIME_LSB = 0;     // 32 bits, issue time of a Retry

  localparam logic [1:0] ACTION_FORWARD = 2'd0;
  localparam logic [1:0] ACTION_DROP = 2'd1;
  localparam logic [1:0] ACTION_RETRY = 2'd2;

  // reason codes
  localparam logic [3:0] REASON_TOKEN_NEW = 4'd0;
  localparam logic [3:0] REASON_TOKEN_REPEAT = 4'd1;
  localparam logic [3:0] REASON_RETRY = 4'd2;
  localparam logic [3:0] REASON_RETRY_UNCHECKED = 4'd3;
  localparam logic [3:0] REASON_FRAMING = 4'd4;
  localparam logic [3:0] REASON_FORM = 4'd5;
  localparam logic [3:0] REASON_VERSION = 4'd6;
  localparam logic [3:0] REASON_FIELDS = 4'd7;
  localparam logic [3:0] REASON_HEADER = 4'd8;
  localparam logic [3:0] REASON_KEY = 4'd9;
  localparam logic [3:0] REASON_TAG = 4'd10;
  localparam logic [3:0] REASON_EXPIRED = 4'd11;
  localparam logic [3:0] REASON_EPOCH = 4'd12;
  localparam logic [3:0] REASON_REPLAY = 4'd13;
  localparam logic [3:0] REASON_RATE = 4'd14;

  // header check result from the unmask engine
  localparam logic [1:0] HEADER_OK = 2'd0;
  localparam logic [1:0] HEADER_RESERVED = 2'd1;
  localparam logic [1:0] HEADER_PN_LENGTH = 2'd2;

  // token check result
  localparam logic [2:0] TOKEN_ABSENT = 3'd0;    // no token, or not ours
  localparam logic [2:0] TOKEN_VALID = 3'd1;
  localparam logic [2:0] TOKEN_BAD_KEY = 3'd2;
  localparam logic [2:0] TOKEN_BAD_TAG = 3'd3;
  localparam logic [2:0] TOKEN_EXPIRED = 3'd4;
  localparam logic [2:0] TOKEN_UNCHECKED = 3'd5; // sample past byte 128: no header check follows

  // register map (word addresses)
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_EPOCH = 8'h02;
  localparam logic [7:0] REG_COMMAND = 8'h03;
  localparam logic [7:0] REG_TIME = 8'h04;
  localparam logic [7:0] REG_LIFETIME = 8'h05;
  localparam logic [7:0] REG_RETRY_CREDIT = 8'h06;
  localparam logic [7:0] REG_REPEAT_CREDIT = 8'h07;
  localparam logic [7:0] REG_KEY_DATA0 = 8'h08;
  localparam logic [7:0] REG_KEY_DATA1 = 8'h09;
  localparam logic [7:0] REG_KEY_DATA2 = 8'h0A;
  localparam logic [7:0] REG_KEY_DATA3 = 8'h0B;
  localparam logic [7:0] REG_KEY_INSTALL = 8'h0C;
  localparam logic [7:0] REG_KEY_VALID = 8'h0D;
  localparam logic [7:0] REG_INSERTIONS = 8'h0E;
  localparam logic [7:0] REG_COUNT_FORWARD = 8'h10;
  localparam logic [7:0] REG_COUNT_RETRY = 8'h11;
  localparam logic [7:0] REG_COUNT_DROP = 8'h12;

  // Revision 0x01 with bits 7:4 at 1 tells the mended replay window from the
  // earlier A0 and B0, while drivers that test bits 15:8 see A0's functions.
  localparam logic [31:0] ID_VALUE = {16'h5149, 8'h01, 4'h1, 4'(ENGINES)};

endpackage
