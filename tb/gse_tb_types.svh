// Bench constants and records

  localparam int ST_OK = 0;
  localparam int ST_READ_ERROR = 1;
  localparam int ST_MISALIGNED = 2;
  localparam int ST_PORT_RESET = 3;
  localparam int ST_REJECTED = 4;
  localparam int ST_INGRESS_SHORT = 5;
  localparam int ST_INGRESS_DROP = 6;
  localparam int ST_CONFIG = 7;

  localparam int FLAG_NONE = 0;
  localparam int FLAG_READ_ERROR = 1;
  localparam int FLAG_MISALIGNED = 2;
  localparam int FLAG_LINE_ERROR = 3;
  localparam int FLAG_SHORT = 4;

  localparam int REG_MAX_PAYLOAD = 8'h00;
  localparam int REG_FENCE_CREDITS = 8'h01;
  localparam int REG_STRAY_RESPONSES = 8'h02;
  localparam int REG_INGRESS_DROPS = 8'h03;
  localparam int REG_CONTEXTS = 8'h04;

  // One ingress packet of a scatter, with the write ordinals of its first and last elements
  class PacketRecord;
    int index;
    int first_ordinal;
    int last_ordinal;
    longint accept_cycle;
    longint first_write_cycle;
    longint last_write_cycle;
    longint anchor_cycle;
    int bound;
    PacketRecord previous;
  endclass

  class Desc;
    int id;
    int ctx;
    bit scatter;
    bit indexed;
    bit fence;
    bit wide;
    bit sgn;
    int szc;
    int szb;
    int opcode;
    int scale;
    longint unsigned base;
    longint unsigned index;
    longint unsigned route;
    int count0;
    int count1;
    int count2;
    longint stride0;
    longint stride1;
    longint stride2;
    bit [127:0] beat[4];
    int reject_code;
    int n;
    longint unsigned ea[$];
    bit [63:0] ev[$];
    byte flag[$];
    int lane[$];
    int mp;
    int epp;
    int npkt;
    int next_pkt;
    int pkts_done;
    int rd_left;
    int wr_left;
    int err_count;
    int mis_count;
    int short_count;
    int rr_seen;
    bit lost;
    bit port_hit;
    bit accepted;
    bit active;
    bit discarded;
    bit completed;
    bit started;
    bit dontcare;
    longint accept_cycle;
    longint first_req_cycle;
    longint complete_cycle;
    longint fence_met_cycle;
    bit shared;
    bit hold_reported;
    int rd_planned;
    int wr_planned;
    int writes_seen;
    PacketRecord packets[$];
    int packets_in;
    int packets_watched;
    string bound_name;
    int bound_wrong;
    string case_name;
    int cpl_status;
    int cpl_data;
    int line_refetches;
    longint refetch_first;
  endclass

  class Cmd;
    bit [127:0] beats[$];
    Desc d;
    int id;
    int kind;
    int reg_addr;
    int value;
    bit expect_reject;
    bit accepted;
    int exp_status;
    int exp_data;
    bit check_data;
    string label;
  endclass

  localparam int BEAT_NORMAL = 0;
  localparam int BEAT_DROP = 1;
  localparam int BEAT_JUNK = 2;
  localparam int BEAT_CUT = 3;

  class IngBeat;
    bit [255:0] data;
    bit first;
    bit last;
    bit [3:0] ctx;
    bit [11:0] count;
    int kind;
    Desc gate;
    longint not_before;
  endclass

