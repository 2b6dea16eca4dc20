package prs_graph_pkg;

  import prs_model_pkg::*;

  typedef struct packed {
    state_table_t states;
    trans_table_t transitions;
  } parse_graph_t;

  // STATES
  localparam logic [4:0] S_ETH     = 5'd0;
  localparam logic [4:0] S_VLAN    = 5'd1;
  localparam logic [4:0] S_MPLS    = 5'd2;
  localparam logic [4:0] S_CW      = 5'd3;
  localparam logic [4:0] S_IPV4    = 5'd4;
  localparam logic [4:0] S_TCP     = 5'd5;
  localparam logic [4:0] S_UDP     = 5'd6;
  localparam logic [4:0] S_TAIL    = 5'd7;
  localparam logic [4:0] S_IPV6    = 5'd8;           // 8 to 11 share next-header entries
  localparam logic [4:0] S_HOPOPT  = 5'd9;
  localparam logic [4:0] S_ROUTING = 5'd10;
  localparam logic [4:0] S_DSTOPT  = 5'd11;
  localparam logic [4:0] S_PROBE   = 5'd12;          // select field at byte 63
  localparam logic [4:0] S_LOOP    = 5'd13;          // zero length, loops on itself
  localparam logic [4:0] S_TLV     = 5'd14;
  localparam logic [4:0] S_WIDE    = 5'd15;          // 16 bytes, select at byte 62
  localparam logic [4:0] S_SPARE   = 5'd20;          // written while traffic runs

  // HEADER TYPES
  localparam logic [6:0] H_ETH     = 7'd1;
  localparam logic [6:0] H_VLAN    = 7'd2;
  localparam logic [6:0] H_MPLS    = 7'd3;
  localparam logic [6:0] H_CW      = 7'd4;
  localparam logic [6:0] H_IPV4    = 7'd5;
  localparam logic [6:0] H_TCP     = 7'd6;
  localparam logic [6:0] H_UDP     = 7'd7;
  localparam logic [6:0] H_TAIL    = 7'd8;
  localparam logic [6:0] H_IPV6    = 7'd9;
  localparam logic [6:0] H_HOPOPT  = 7'd10;
  localparam logic [6:0] H_ROUTING = 7'd11;
  localparam logic [6:0] H_DSTOPT  = 7'd12;
  localparam logic [6:0] H_PROBE   = 7'd13;
  localparam logic [6:0] H_LOOP    = 7'd14;
  localparam logic [6:0] H_TLV     = 7'd15;
  localparam logic [6:0] H_WIDE    = 7'd16;
  localparam logic [6:0] H_SPARE   = 7'd99;

  // ETHERTYPES AND PROTOCOLS
  localparam logic [15:0] ET_IPV4   = 16'h0800;
  localparam logic [15:0] ET_ARP    = 16'h0806;
  localparam logic [15:0] ET_VLAN   = 16'h8100;
  localparam logic [15:0] ET_IPV6   = 16'h86DD;
  localparam logic [15:0] ET_MPLS   = 16'h8847;
  localparam logic [15:0] ET_QINQ   = 16'h88A8;
  localparam logic [15:0] ET_PROBE  = 16'h88B5;
  localparam logic [15:0] ET_LOOP   = 16'h88B6;
  localparam logic [15:0] ET_TLV    = 16'h88B7;
  localparam logic [15:0] ET_SPARE  = 16'h88B8;
  localparam logic [15:0] ET_WIDE   = 16'h88B9;
  localparam logic [15:0] ET_TAIL   = 16'h88E5;        // any other 0x88xx value
  localparam logic [7:0]  IP_HOPOPT  = 8'd0;
  localparam logic [7:0]  IP_ICMP    = 8'd1;
  localparam logic [7:0]  IP_IPV4    = 8'd4;
  localparam logic [7:0]  IP_TCP     = 8'd6;
  localparam logic [7:0]  IP_UDP     = 8'd17;
  localparam logic [7:0]  IP_IPV6    = 8'd41;
  localparam logic [7:0]  IP_ROUTING = 8'd43;
  localparam logic [7:0]  IP_DSTOPT  = 8'd60;
  localparam logic [15:0] WIDE_END   = 16'h5757;

  // Transition entries that the tables run rewrites
  localparam int T_SPARE    = 28;
  localparam int T_IPV4_ALT = 29;

  // ENTRY ENCODING
  function automatic logic [45:0] state_entry(logic [6:0] hdr_type, int fixed_len, int len_off, int len_mode,
                                              int len_shift, int sel_off, logic [4:0] default_next,
                                              logic default_valid, logic accept, logic [3:0] flag_set,
                                              logic [3:0] reserved = 4'd0);
    return {reserved, flag_set, accept, default_valid, default_next, 6'(sel_off), 2'(len_shift),
            2'(len_mode), 6'(len_off), 8'(fixed_len), hdr_type};
  endfunction

  function automatic logic [47:0] trans_entry(logic [4:0] state, logic [4:0] state_mask, logic [15:0] field,
                                              logic [15:0] field_mask, logic [4:0] next, logic valid = 1'b1);
    return {valid, next, state_mask, state, field_mask, field};
  endfunction

  // MAIN GRAPH
  function automatic parse_graph_t main_graph();
    parse_graph_t graph;
    graph = '0;

    graph.states[S_ETH]     = state_entry(H_ETH,     14, 50, 0, 0, 12, 5'd0,    1'b0, 1'b0, 4'b0000, 4'ha);
    graph.states[S_VLAN]    = state_entry(H_VLAN,     4, 33, 0, 0,  2, 5'd0,    1'b0, 1'b0, 4'b0000, 4'h5);
    graph.states[S_MPLS]    = state_entry(H_MPLS,     4, 63, 0, 0,  2, S_MPLS,  1'b1, 1'b0, 4'b0100);
    graph.states[S_CW]      = state_entry(H_CW,       4,  0, 0, 0,  0, S_ETH,   1'b1, 1'b0, 4'b0000);
    graph.states[S_IPV4]    = state_entry(H_IPV4,     0,  0, 1, 2,  9, 5'd0,    1'b0, 1'b0, 4'b0001);
    graph.states[S_TCP]     = state_entry(H_TCP,      0, 12, 2, 2,  0, 5'd0,    1'b0, 1'b1, 4'b1000);
    graph.states[S_UDP]     = state_entry(H_UDP,      8, 21, 0, 0,  0, 5'd0,    1'b0, 1'b1, 4'b1000);
    graph.states[S_TAIL]    = state_entry(H_TAIL,     0,  0, 0, 0,  0, 5'd0,    1'b0, 1'b1, 4'b0000, 4'hf);
    graph.states[S_IPV6]    = state_entry(H_IPV6,    40, 45, 0, 0,  6, 5'd0,    1'b0, 1'b0, 4'b0010);
    graph.states[S_HOPOPT]  = state_entry(H_HOPOPT,   8,  1, 3, 3,  0, 5'd0,    1'b0, 1'b0, 4'b0000);
    graph.states[S_ROUTING] = state_entry(H_ROUTING,  8,  1, 3, 3,  0, 5'd0,    1'b0, 1'b0, 4'b0000);
    graph.states[S_DSTOPT]  = state_entry(H_DSTOPT,   8,  1, 3, 3,  0, 5'd0,    1'b0, 1'b0, 4'b0000);
    graph.states[S_PROBE]   = state_entry(H_PROBE,    8,  0, 0, 0, 63, S_TAIL,  1'b1, 1'b0, 4'b0000);
    graph.states[S_LOOP]    = state_entry(H_LOOP,     0,  0, 0, 0,  0, S_LOOP,  1'b1, 1'b0, 4'b0101);
    graph.states[S_TLV]     = state_entry(H_TLV,      2,  1, 3, 1,  0, S_TLV,   1'b1, 1'b0, 4'b0000);
    graph.states[S_WIDE]    = state_entry(H_WIDE,    16,  0, 0, 0, 62, S_WIDE,  1'b1, 1'b0, 4'b0000, 4'h3);

    // len_off of a fixed-length state is not read, so the ones above hold
    // values that would change the parse if it were

    // Entry 0 would steal IPv4 if the valid bit were ignored
    graph.transitions[0]  = trans_entry(S_ETH,  5'b11110, ET_IPV4,  16'hffff, S_LOOP, 1'b0);
    graph.transitions[1]  = trans_entry(S_ETH,  5'b11110, ET_IPV4,  16'hffff, S_IPV4);
    graph.transitions[2]  = trans_entry(S_ETH,  5'b11110, ET_IPV6,  16'hffff, S_IPV6);
    graph.transitions[3]  = trans_entry(S_ETH,  5'b11110, ET_MPLS,  16'hffff, S_MPLS);
    graph.transitions[4]  = trans_entry(S_ETH,  5'b11110, ET_VLAN,  16'hffff, S_VLAN);
    graph.transitions[5]  = trans_entry(S_ETH,  5'b11110, ET_QINQ,  16'hffff, S_VLAN);
    graph.transitions[6]  = trans_entry(S_ETH,  5'b11110, ET_PROBE, 16'hffff, S_PROBE);
    graph.transitions[7]  = trans_entry(S_ETH,  5'b11110, ET_LOOP,  16'hffff, S_LOOP);
    graph.transitions[8]  = trans_entry(S_ETH,  5'b11110, ET_TLV,   16'hffff, S_TLV);
    graph.transitions[9]  = trans_entry(S_ETH,  5'b11110, ET_WIDE,  16'hffff, S_WIDE);

    // Lower entries win over this catch-all for 0x88xx
    graph.transitions[10] = trans_entry(S_ETH,  5'b11110, 16'h8800, 16'hff00, S_TAIL);

    graph.transitions[11] = trans_entry(S_MPLS, 5'b11111, 16'h0100, 16'h0100, S_CW);
    graph.transitions[12] = trans_entry(S_IPV4, 5'b11111, {IP_TCP, 8'h00},  16'hff00, S_TCP);
    graph.transitions[13] = trans_entry(S_IPV4, 5'b11111, {IP_UDP, 8'h00},  16'hff00, S_UDP);
    graph.transitions[14] = trans_entry(S_IPV4, 5'b11111, {IP_IPV6, 8'h00}, 16'hff00, S_IPV6);

    // IPv6 and its extension headers
    graph.transitions[15] = trans_entry(S_IPV6, 5'b11100, {IP_HOPOPT, 8'h00},  16'hff00, S_HOPOPT);
    graph.transitions[16] = trans_entry(S_IPV6, 5'b11100, {IP_ROUTING, 8'h00}, 16'hff00, S_ROUTING);
    graph.transitions[17] = trans_entry(S_IPV6, 5'b11100, {IP_DSTOPT, 8'h00},  16'hff00, S_DSTOPT);
    graph.transitions[18] = trans_entry(S_IPV6, 5'b11100, {IP_TCP, 8'h00},     16'hff00, S_TCP);
    graph.transitions[19] = trans_entry(S_IPV6, 5'b11100, {IP_UDP, 8'h00},     16'hff00, S_UDP);
    graph.transitions[20] = trans_entry(S_IPV6, 5'b11100, {IP_IPV4, 8'h00},    16'hff00, S_IPV4);
    graph.transitions[21] = trans_entry(S_IPV6, 5'b11100, {IP_IPV6, 8'h00},    16'hff00, S_IPV6);

    graph.transitions[22] = trans_entry(S_TLV,  5'b11111, 16'h0000, 16'hff00, S_TAIL);
    graph.transitions[23] = trans_entry(S_WIDE, 5'b11111, WIDE_END, 16'hffff, S_TAIL);
    return graph;
  endfunction

  // Same parse as main_graph, but the start state has its select field at byte 63
  function automatic parse_graph_t probe_start_graph();
    parse_graph_t graph;
    graph = main_graph();
    graph.states[S_ETH] = state_entry(H_ETH, 14, 0, 0, 0, 63, S_TAIL, 1'b1, 1'b0, 4'b0000);
    return graph;
  endfunction

  // New state and entry for the tables run, reached only by traffic sent after the write
  function automatic logic [45:0] spare_state_entry();
    return state_entry(H_SPARE, 6, 0, 0, 0, 0, 5'd0, 1'b0, 1'b1, 4'b1111, 4'h9);
  endfunction

  function automatic logic [47:0] spare_trans_entry();
    return trans_entry(S_ETH, 5'b11110, ET_SPARE, 16'hffff, S_SPARE);
  endfunction

  // Later copy of the IPv4 entry, equal in effect
  function automatic logic [47:0] ipv4_alt_trans_entry();
    return trans_entry(S_ETH, 5'b11110, ET_IPV4, 16'hffff, S_IPV4);
  endfunction

  // PACKET IMAGES
  typedef struct packed {
    packet_bytes_t data;
    logic [9:0]    size;                         // bytes written, can pass 256
  } packet_image_t;

  // STACK TEMPLATES
  typedef enum int {
    STACK_ETH_IPV4_TCP,
    STACK_ETH_IPV4_UDP,
    STACK_ETH_IPV6_UDP,
    STACK_ETH_VLAN_IPV4_TCP,
    STACK_QINQ_IPV4_TCP,
    STACK_ETH_IPV6_HOPOPT_TCP,
    STACK_ETH_MPLS3_CW_ETH_IPV4,
    STACK_MPLS4_CW_ETH_IPV4_TCP,
    STACK_VLAN_MPLS4_CW_ETH_IPV6_UDP,
    STACK_MPLS8_CW_ETH_IPV4_TCP,
    STACK_IPV6_HOPOPT_SRH_DSTOPT_TCP,
    STACK_IPV6_SRH_TCP,
    STACK_IPV6_SRH6_TCP,
    STACK_IPV6_EXTENSION_CHAIN,
    STACK_MPLS12_CW_ETH_IPV6_UDP,
    STACK_LOOP,
    STACK_TLV_CHAIN,
    STACK_WIDE_CHAIN,
    STACK_PROBE,
    STACK_ARP,
    STACK_IPV4_ICMP,
    STACK_TAIL,
    STACK_SPARE,
    STACK_RANDOM,
    STACK_COUNT
  } stack_kind_t;

  // A private generator keeps a seed's traffic the same in every simulator,
  // and static methods are compiled once rather than inlined at every call.
  class packet_builder;

    // RANDOM NUMBERS
    static int unsigned random_state = 32'h1234_5678;

    static function void random_seed(int unsigned seed);
      random_state = seed * 32'h9e37_79b9 + 32'h6d2b_79f5;
      if (random_state == 0)
        random_state = 32'h1234_5678;
    endfunction

    static function int unsigned random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    // 0 to limit - 1
    static function int random_below(int limit);
      return int'(random_word() % limit);
    endfunction

    static function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    // PACKET BUILDER

    static function void put_byte(inout packet_image_t image, input logic [7:0] value);
      if (image.size < 10'd256)
        image.data[8*image.size +: 8] = value;
      if (image.size < 10'd1000)
        image.size = image.size + 10'd1;
    endfunction

    static function void put_random(inout packet_image_t image, input int count);
      for (int index = 0; index < count; index++)
        put_byte(image, 8'(random_word()));
    endfunction

    static function void put_eth(inout packet_image_t image, input logic [15:0] ethertype);
      put_random(image, 12);
      put_byte(image, ethertype[15:8]);
      put_byte(image, ethertype[7:0]);
    endfunction

    static function void put_vlan(inout packet_image_t image, input logic [15:0] ethertype);
      put_random(image, 2);
      put_byte(image, ethertype[15:8]);
      put_byte(image, ethertype[7:0]);
    endfunction

    static function void put_mpls(inout packet_image_t image, input logic bottom);
      logic [31:0] word;
      word = random_word();
      word[8] = bottom;
      for (int index = 3; index >= 0; index--)
        put_byte(image, word[8*index +: 8]);
    endfunction

    static function void put_cw(inout packet_image_t image);
      put_byte(image, 8'h00);
      put_byte(image, 8'h00);
      put_random(image, 2);
    endfunction

    static function void put_ipv4(inout packet_image_t image, input logic [7:0] protocol, input int ihl = 5);
      put_byte(image, {4'h4, 4'(ihl)});
      put_random(image, 8);
      put_byte(image, protocol);
      put_random(image, 4 * ihl - 10);
    endfunction

    static function void put_ipv6(inout packet_image_t image, input logic [7:0] next_header);
      put_byte(image, 8'h60);
      put_random(image, 5);
      put_byte(image, next_header);
      put_random(image, 33);
    endfunction

    // Hop-by-hop, destination options or a plain routing header, 8 * (units + 1) bytes
    static function void put_extension(inout packet_image_t image, input logic [7:0] next_header, input int units);
      put_byte(image, next_header);
      put_byte(image, 8'(units));
      put_random(image, 8 * units + 6);
    endfunction

    // SRv6 segment routing header (routing type 4)
    static function void put_srh(inout packet_image_t image, input logic [7:0] next_header, input int segments);
      put_byte(image, next_header);
      put_byte(image, 8'(2 * segments));
      put_byte(image, 8'd4);
      put_byte(image, 8'(segments - 1));
      put_byte(image, 8'(segments - 1));
      put_random(image, 3);
      put_random(image, 16 * segments);
    endfunction

    static function void put_tcp(inout packet_image_t image, input int data_offset = 5);
      put_random(image, 12);
      put_byte(image, {4'(data_offset), 4'h0});
      put_random(image, 4 * data_offset - 13);
    endfunction

    static function void put_udp(inout packet_image_t image);
      put_random(image, 8);
    endfunction

    // 2 + 2 * units bytes, and type 0 ends the chain
    static function void put_tlv(inout packet_image_t image, input logic [7:0] kind, input int units);
      put_byte(image, kind);
      put_byte(image, 8'(units));
      put_random(image, 2 * units);
    endfunction

    static function int image_length(packet_image_t image);
      return (image.size > 10'd256) ? 256 : int'(image.size);
    endfunction

    // Pads with random bytes up to length (at most 256)
    static function void pad_to(inout packet_image_t image, input int length);
      while (int'(image.size) < length)
        put_byte(image, 8'(random_word()));
    endfunction


    static function packet_image_t build_stack(stack_kind_t kind);
      packet_image_t image;
      int count;
      image = '0;

      case (kind)
        STACK_ETH_IPV4_TCP: begin
          put_eth(image, ET_IPV4);
          put_ipv4(image, IP_TCP);
          put_tcp(image);
        end
        STACK_ETH_IPV4_UDP: begin
          put_eth(image, ET_IPV4);
          put_ipv4(image, IP_UDP);
          put_udp(image);
        end
        STACK_ETH_IPV6_UDP: begin
          put_eth(image, ET_IPV6);
          put_ipv6(image, IP_UDP);
          put_udp(image);
        end
        STACK_ETH_VLAN_IPV4_TCP: begin
          put_eth(image, ET_VLAN);
          put_vlan(image, ET_IPV4);
          put_ipv4(image, IP_TCP);
          put_tcp(image);
        end
        STACK_QINQ_IPV4_TCP: begin
          put_eth(image, ET_QINQ);
          put_vlan(image, ET_VLAN);
          put_vlan(image, ET_IPV4);
          put_ipv4(image, IP_TCP);
          put_tcp(image);
        end
        STACK_ETH_IPV6_HOPOPT_TCP: begin
          put_eth(image, ET_IPV6);
          put_ipv6(image, IP_HOPOPT);
          put_extension(image, IP_TCP, 0);
          put_tcp(image);
        end
        STACK_ETH_MPLS3_CW_ETH_IPV4: begin
          put_eth(image, ET_MPLS);
          put_mpls(image, 1'b0);
          put_mpls(image, 1'b0);
          put_mpls(image, 1'b1);
          put_cw(image);
          put_eth(image, ET_IPV4);
          put_ipv4(image, IP_TCP);
        end
        STACK_MPLS4_CW_ETH_IPV4_TCP, STACK_MPLS8_CW_ETH_IPV4_TCP: begin
          count = (kind == STACK_MPLS4_CW_ETH_IPV4_TCP) ? 4 : 8;
          put_eth(image, ET_MPLS);
          for (int label = 0; label < count; label++)
            put_mpls(image, label == count - 1);
          put_cw(image);
          put_eth(image, ET_IPV4);
          put_ipv4(image, IP_TCP);
          put_tcp(image);
        end
        STACK_VLAN_MPLS4_CW_ETH_IPV6_UDP: begin
          put_eth(image, ET_VLAN);
          put_vlan(image, ET_MPLS);
          for (int label = 0; label < 4; label++)
            put_mpls(image, label == 3);
          put_cw(image);
          put_eth(image, ET_IPV6);
          put_ipv6(image, IP_UDP);
          put_udp(image);
        end
        STACK_IPV6_HOPOPT_SRH_DSTOPT_TCP: begin
          put_eth(image, ET_IPV6);
          put_ipv6(image, IP_HOPOPT);
          put_extension(image, IP_ROUTING, 0);
          put_srh(image, IP_DSTOPT, 2);
          put_extension(image, IP_TCP, 0);
          put_tcp(image);
        end
        STACK_IPV6_SRH_TCP: begin
          put_eth(image, ET_IPV6);
          put_ipv6(image, IP_ROUTING);
          put_srh(image, IP_TCP, 3);
          put_tcp(image);
        end
        STACK_IPV6_SRH6_TCP: begin
          put_eth(image, ET_IPV6);
          put_ipv6(image, IP_HOPOPT);
          put_extension(image, IP_ROUTING, 0);
          put_srh(image, IP_DSTOPT, 6);
          put_extension(image, IP_TCP, 0);
          put_tcp(image);
        end
        STACK_IPV6_EXTENSION_CHAIN: begin
          put_eth(image, ET_IPV6);
          put_ipv6(image, IP_HOPOPT);
          count = random_range(2, 10);
          for (int header = 0; header < count; header++)
            put_extension(image, (header == count - 1) ? IP_TCP : ((header % 2) ? IP_ROUTING : IP_DSTOPT), random_range(0, 3));
          put_tcp(image);
        end
        STACK_MPLS12_CW_ETH_IPV6_UDP: begin
          put_eth(image, ET_MPLS);
          for (int label = 0; label < 12; label++)
            put_mpls(image, label == 11);
          put_cw(image);
          put_eth(image, ET_IPV6);
          put_ipv6(image, IP_UDP);
          put_udp(image);
        end
        STACK_LOOP: begin
          put_eth(image, ET_LOOP);
        end
        STACK_TLV_CHAIN: begin
          put_eth(image, ET_TLV);
          count = random_range(1, 18);
          for (int header = 0; header < count; header++)
            put_tlv(image, (header == count - 1) ? 8'h00 : 8'(random_range(1, 255)), random_range(0, 40));
        end
        STACK_WIDE_CHAIN: begin
          put_eth(image, ET_WIDE);
          put_random(image, 240);
        end
        STACK_PROBE: begin
          put_eth(image, ET_PROBE);
          put_random(image, 80);
        end
        STACK_ARP: begin
          put_eth(image, ET_ARP);
          put_random(image, 28);
        end
        STACK_IPV4_ICMP: begin
          put_eth(image, ET_IPV4);
          put_ipv4(image, IP_ICMP, random_range(5, 8));
        end
        STACK_TAIL: begin
          put_eth(image, ET_TAIL);
        end
        STACK_SPARE: begin
          put_eth(image, ET_SPARE);
          put_random(image, 6);
        end
        default: begin
          put_random(image, random_range(1, 256));
        end
      endcase
      return image;
    endfunction

  endclass

endpackage
