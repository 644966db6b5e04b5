// Reference model of the per-line ordering rules
`timescale 1ns/1ps

package reference_model_pkg;

  typedef struct {
    int           id;
    bit           write;
    logic [511:0] data;
    logic [63:0]  strobe;
    int           need;
  } entry_t;

  typedef struct {
    int           served0;
    int           served1;
    logic [511:0] data;
    logic [63:0]  known;
  } state_t;

  localparam int STATE_LIMIT = 4096;

  function automatic logic [511:0] byte_mask(logic [63:0] strobe);
    logic [511:0] mask;
    for (int index = 0; index < 64; index++)
      mask[8*index +: 8] = {8{strobe[index]}};
    return mask;
  endfunction

  function automatic int served(state_t state, int port);
    return port == 0 ? state.served0 : state.served1;
  endfunction

  function automatic state_t advance(state_t state, int port);
    if (port == 0)
      state.served0++;
    else
      state.served1++;
    return state;
  endfunction

  function automatic state_t apply_write(state_t state, entry_t entry);
    logic [511:0] mask;
    mask = byte_mask(entry.strobe);
    state.data = (state.data & ~mask) | (entry.data & mask);
    state.known = state.known | entry.strobe;
    return state;
  endfunction

  function automatic bit same_state(state_t first, state_t second);
    return first.served0 == second.served0 && first.served1 == second.served1 &&
           first.known == second.known && first.data == second.data;
  endfunction

  // DRAM bytes agree with every byte that the state knows
  function automatic bit state_matches(state_t state, logic [511:0] data, logic [63:0] written);
    if ((state.known & ~written) != 0)
      return 0;
    return ((state.data ^ data) & byte_mask(state.known)) == 0;
  endfunction

  // Each port serves a line's requests in order, so a state is the two ports'
  // served counts and the bytes they give. We keep every state that the rules
  // still allow and narrow the set at each read that DRAM executes.
  class line_record;
    entry_t order0 [$];
    entry_t order1 [$];
    int     presented_last [2];
    int     next_read [2];
    state_t states [$];

    function new(logic [511:0] data, logic [63:0] known);
      state_t start;
      start.served0 = 0;
      start.served1 = 0;
      start.known = known;
      start.data = data & byte_mask(known);
      states.push_back(start);
      presented_last[0] = -1;
      presented_last[1] = -1;
      next_read[0] = 0;
      next_read[1] = 0;
    endfunction

    function int length(int port);
      return port == 0 ? order0.size() : order1.size();
    endfunction

    function entry_t entry(int port, int index);
      return port == 0 ? order0[index] : order1[index];
    endfunction

    function bit can_serve(state_t state, int port, int index);
      return served(state, 1 - port) >= entry(port, index).need;
    endfunction

    // Next state if the port's next request is a write that may be served now
    function bit write_step(state_t state, int port, bit reads_too, output state_t next);
      int index;
      entry_t waiting;
      index = served(state, port);
      next = state;
      if (index >= length(port))
        return 0;
      waiting = entry(port, index);
      if (!waiting.write && !reads_too)
        return 0;
      if (!can_serve(state, port, index))
        return 0;
      next = advance(state, port);
      if (waiting.write)
        next = apply_write(next, waiting);
      return 1;
    endfunction

    // Every state reachable from the kept ones by serving writes (and reads, if asked)
    function void closure(bit reads_too, output state_t reached [$]);
      state_t frontier [$];
      state_t current;
      state_t next;
      bit     known_state;
      reached = states;
      frontier = states;
      while (frontier.size() > 0) begin
        current = frontier.pop_front();
        for (int port = 0; port < 2; port++) begin
          if (write_step(current, port, reads_too, next)) begin
            known_state = 0;
            foreach (reached[index])
              if (same_state(reached[index], next)) begin
                known_state = 1;
                break;
              end
            if (!known_state) begin
              reached.push_back(next);
              frontier.push_back(next);
            end
          end
        end
        if (reached.size() > STATE_LIMIT) begin
          $error("reference model: more than %0d allowed states for one line", STATE_LIMIT);
          break;
        end
      end
    endfunction
  endclass

  class reference_model;
    line_record lines [logic [31:0]];
    logic [31:0] request_line [int];
    int          request_port [int];
    int          request_index [int];
    string       last_problem;

    function line_record line_of(logic [31:0] line);
      if (!lines.exists(line))
        lines[line] = new('0, '0);
      return lines[line];
    endfunction

    // A request accepted on a port; earlier responses of the other port order it
    function void accept(int id, int port, bit write, logic [31:0] line, logic [511:0] data,
                         logic [63:0] strobe);
      line_record record;
      entry_t entry;
      record = line_of(line);
      entry.id = id;
      entry.write = write;
      entry.data = data;
      entry.strobe = write ? strobe : '0;
      entry.need = record.presented_last[1 - port] + 1;
      if (port == 0)
        record.order0.push_back(entry);
      else
        record.order1.push_back(entry);
      request_line[id] = line;
      request_port[id] = port;
      request_index[id] = record.length(port) - 1;
    endfunction

    // The request's response or acknowledgement was presented
    function void presented(int id);
      line_record record;
      int port;
      if (!request_line.exists(id))
        return;
      record = lines[request_line[id]];
      port = request_port[id];
      if (request_index[id] > record.presented_last[port])
        record.presented_last[port] = request_index[id];
    endfunction

    function bit line_has_write(logic [31:0] line);
      line_record record;
      if (!lines.exists(line))
        return 0;
      record = lines[line];
      foreach (record.order0[index])
        if (record.order0[index].write)
          return 1;
      foreach (record.order1[index])
        if (record.order1[index].write)
          return 1;
      return 0;
    endfunction

    // A read of the line from the port executed in DRAM; returns its request id or -1
    function int observe_read(logic [31:0] line, int port, logic [511:0] data, logic [63:0] written);
      line_record record;
      state_t reached [$];
      state_t kept [$];
      state_t next;
      int read_index;
      int id;
      bit serving;
      bit duplicate;
      last_problem = "";
      if (!lines.exists(line)) begin
        last_problem = "no request was accepted to this line";
        return -1;
      end
      record = lines[line];

      read_index = -1;
      for (int index = record.next_read[port]; index < record.length(port); index++)
        if (!record.entry(port, index).write) begin
          read_index = index;
          break;
        end
      if (read_index < 0) begin
        last_problem = $sformatf("no outstanding read from port %0d to this line", port);
        return -1;
      end
      record.next_read[port] = read_index + 1;
      id = record.entry(port, read_index).id;

      record.closure(0, reached);
      serving = 0;
      foreach (reached[index]) begin
        if (served(reached[index], port) == read_index && record.can_serve(reached[index], port, read_index)) begin
          serving = 1;
          if (state_matches(reached[index], data, written)) begin
            next = advance(reached[index], port);
            duplicate = 0;
            foreach (kept[other])
              if (same_state(kept[other], next))
                duplicate = 1;
            if (!duplicate)
              kept.push_back(next);
          end
        end
      end

      if (kept.size() == 0) begin
        if (!serving)
          last_problem = "the read was executed before a request that the ordering rules put ahead of it";
        else
          last_problem = describe_mismatch(reached, port, read_index, data, written);
        // Carry on from what DRAM holds
        next.served0 = port == 0 ? read_index + 1 : record.states[0].served0;
        next.served1 = port == 1 ? read_index + 1 : record.states[0].served1;
        foreach (reached[index])
          if (served(reached[index], port) == read_index) begin
            next.served0 = port == 0 ? read_index + 1 : reached[index].served0;
            next.served1 = port == 1 ? read_index + 1 : reached[index].served1;
            break;
          end
        next.known = written;
        next.data = data & byte_mask(written);
        kept.push_back(next);
      end
      record.states = kept;
      return last_problem == "" ? id : -2 - id;
    endfunction

    function string describe_mismatch(state_t reached [$], int port, int read_index,
                                      logic [511:0] data, logic [63:0] written);
      string text;
      logic [63:0] wrong;
      int shown;
      text = "DRAM data matches no allowed order:";
      shown = 0;
      foreach (reached[index]) begin
        if (served(reached[index], port) != read_index || shown >= 3)
          continue;
        wrong = 0;
        for (int byte_index = 0; byte_index < 64; byte_index++)
          if (reached[index].known[byte_index] &&
              (!written[byte_index] || reached[index].data[8*byte_index +: 8] != data[8*byte_index +: 8]))
            wrong[byte_index] = 1;
        text = {text, $sformatf(" [after %0d+%0d requests: bytes %h differ]",
                                reached[index].served0, reached[index].served1, wrong)};
        shown++;
      end
      return text;
    endfunction

    // The line's final contents once every request has been served
    function bit check_final(logic [31:0] line, logic [511:0] data, logic [63:0] written);
      line_record record;
      state_t reached [$];
      state_t finals [$];
      last_problem = "";
      if (!lines.exists(line))
        return 1;
      record = lines[line];
      record.closure(0, reached);
      foreach (reached[index])
        if (reached[index].served0 == record.order0.size() && reached[index].served1 == record.order1.size())
          finals.push_back(reached[index]);
      if (finals.size() == 0) begin
        last_problem = "some read to the line was never executed";
        return 0;
      end
      foreach (finals[index])
        if (state_matches(finals[index], data, written))
          return 1;
      last_problem = describe_mismatch(finals, 0, record.order0.size(), data, written);
      return 0;
    endfunction

    // A reset of clk loses every request; bytes that a lost write may have changed become unknown
    function void reset_epoch();
      line_record record;
      state_t reached [$];
      logic [63:0] known;
      logic [511:0] data;
      foreach (lines[line]) begin
        record = lines[line];
        record.closure(1, reached);
        known = reached[0].known;
        data = reached[0].data;
        foreach (reached[index]) begin
          known &= reached[index].known;
          for (int byte_index = 0; byte_index < 64; byte_index++)
            if (reached[index].data[8*byte_index +: 8] != data[8*byte_index +: 8])
              known[byte_index] = 0;
        end
        lines[line] = new(data, known);
      end
      request_line.delete();
      request_port.delete();
      request_index.delete();
    endfunction
  endclass

endpackage
