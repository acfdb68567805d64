// margilan-sxe shared constants

package sxe_pkg;

  // sizes
  localparam int DESTS = 8;
  localparam int NODE_AW = 11;
  localparam int NODE_W = 39;
  localparam int HEAD_AW = 8;
  localparam int HEAD_W = 32;
  localparam int QUEUE_AW = 6;
  localparam int EVENT_W = 64;
  localparam int MSG_W = 72;
  localparam int MSG_FIFO_DEPTH = 8;
  localparam int XBAR_FIFO_DEPTH = 16;
  localparam int CREDIT_W = 7;

  // message fields
  localparam int MSG_KIND_HI = 127;
  localparam int MSG_KIND_LO = 126;
  localparam int MSG_RSVD_HI = 125;
  localparam int MSG_RSVD_LO = 120;
  localparam int MSG_LANE_HI = 119;
  localparam int MSG_LANE_LO = 116;
  localparam int MSG_INDEX_HI = 115;
  localparam int MSG_INDEX_LO = 108;
  localparam int MSG_TAG_HI = 107;
  localparam int MSG_TAG_LO = 96;
  localparam int MSG_PRICE_HI = 95;
  localparam int MSG_PRICE_LO = 64;
  localparam int MSG_SEQ_HI = 63;
  localparam int MSG_SEQ_LO = 0;
  localparam logic [1:0] KIND_UNDERLYING = 2'b01;
  localparam logic [1:0] KIND_STRATEGY = 2'b10;

  // head entry fields
  localparam int HEAD_PTR_HI = 31;
  localparam int HEAD_PTR_LO = 21;
  localparam int HEAD_LEN_HI = 20;
  localparam int HEAD_LEN_LO = 9;
  localparam int HEAD_SCALE_HI = 4;
  localparam int HEAD_SCALE_LO = 0;

  // node word fields
  localparam int NODE_NEXT_HI = 38;
  localparam int NODE_NEXT_LO = 28;
  localparam int NODE_SERIES_HI = 27;
  localparam int NODE_SERIES_LO = 12;
  localparam int NODE_DEST_HI = 11;
  localparam int NODE_DEST_LO = 9;
  localparam int NODE_RATIO_HI = 8;
  localparam int NODE_RATIO_LO = 5;
  localparam int NODE_CODE_HI = 4;
  localparam int NODE_CODE_LO = 1;
  localparam int NODE_HALT = 0;

  // lane message bundle, MSB first: head, length, scale, price, tag
  localparam int LMSG_HEAD_HI = 71;
  localparam int LMSG_HEAD_LO = 61;
  localparam int LMSG_LEN_HI = 60;
  localparam int LMSG_LEN_LO = 49;
  localparam int LMSG_SCALE_HI = 48;
  localparam int LMSG_SCALE_LO = 44;
  localparam int LMSG_PRICE_HI = 43;
  localparam int LMSG_PRICE_LO = 12;
  localparam int LMSG_TAG_HI = 11;
  localparam int LMSG_TAG_LO = 0;

  // event fields
  localparam int EV_SERIES_HI = 63;
  localparam int EV_SERIES_LO = 48;
  localparam int EV_PRICE_HI = 47;
  localparam int EV_PRICE_LO = 16;
  localparam int EV_RATIO_HI = 15;
  localparam int EV_RATIO_LO = 12;
  localparam int EV_TAG_HI = 11;
  localparam int EV_TAG_LO = 0;

  // lane status select
  localparam logic [2:0] STAT_RETIRED = 3'd0;
  localparam logic [2:0] STAT_EVENTS = 3'd1;
  localparam logic [2:0] STAT_EMPTY = 3'd2;
  localparam logic [2:0] STAT_FLAGS = 3'd3;

endpackage
