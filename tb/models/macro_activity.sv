// ---------------------------------------------------------------
// macro_activity.sv  Access counts taken at the macro models
// ---------------------------------------------------------------

package macro_activity;

  localparam int PAIRS      = 4;
  localparam int LINK_WRITE = 0;
  localparam int LINK_READ  = 1;
  localparam int HOST_FILL  = 2;
  localparam int HOST_READ  = 3;

  // ---------------------------------------------------------------
  // Bank pairs
  // ---------------------------------------------------------------

  // Accesses of each pair, by the model's clock count modulo 4. The
  // rotation gives a pair one port in each of these slots, so the first
  // write that carries a link beat ties every slot to its port.
  longint unsigned bank_slots[PAIRS][PAIRS];
  int              anchor_pair = -1;
  int              anchor_slot;
  longint unsigned link_writes;
  longint unsigned link_writes_astray;

  // Low halves of link beats not yet seen in a write, by a fold of
  // their bits
  int unsigned     link_beats_waiting[longint unsigned];

  function automatic longint unsigned fold(bit [127:0] half);
    return half[63:0] ^ {half[95:64], half[127:96]};
  endfunction

  // Only the low macro of a pair counts, since both share one request.
  // Synthesis keeps the instance names, so the path serves in netlists.
  function automatic int counted_pair(string path);
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 6) == "g_pair[") begin
        int pair = path.getc(i + 7) - "0";
        for (int j = i; j + 4 < path.len(); j++)
          if (path.substr(j, j + 4) == "u_low")
            return (pair >= 0 && pair < PAIRS) ? pair : -1;
        return -1;
      end
    return -1;
  endfunction

  // Port k reaches pair (phase + k) mod 4, and the phase steps by one
  // each cycle
  function automatic int port_of(int pair, int slot);
    return (pair - anchor_pair - (slot - anchor_slot)) & 3;
  endfunction

  function automatic void link_beat(bit [127:0] low_half);
    longint unsigned key = fold(low_half);
    if (link_beats_waiting.exists(key))
      link_beats_waiting[key]++;
    else
      link_beats_waiting[key] = 1;
  endfunction

  function automatic void bank_edge(int pair, longint unsigned edges, logic enable, logic write,
                                    logic [127:0] data);
    int              slot = int'(edges % PAIRS);
    longint unsigned key;
    if (pair < 0 || enable !== 1'b1)
      return;
    bank_slots[pair][slot]++;
    if (write !== 1'b1)
      return;
    key = fold(data);
    if (!link_beats_waiting.exists(key))
      return;
    if (--link_beats_waiting[key] == 0)
      link_beats_waiting.delete(key);
    if (anchor_pair < 0) begin
      anchor_pair = pair;
      anchor_slot = slot;
    end
    else if (port_of(pair, slot) != LINK_WRITE)
      link_writes_astray++;
    link_writes++;
  endfunction

  // ---------------------------------------------------------------
  // Translation table
  // ---------------------------------------------------------------

  longint unsigned table_reads;
  longint          last_table_edge = -1;

  // Cycles with a read of either table macro
  function automatic void table_edge(longint unsigned edges, logic enable, logic write);
    if (enable !== 1'b1 || write !== 1'b0 || longint'(edges) == last_table_edge)
      return;
    table_reads++;
    last_table_edge = longint'(edges);
  endfunction

endpackage
