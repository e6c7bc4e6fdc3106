package osb_ref_pkg;

  import osb_pkg::*;

  typedef logic [LINE_BITS-1:0] row_t;
  typedef logic [QUARTER_BITS-1:0] chunk_t;

  // OPERAND PAIR AT THE ARRAY PORT
  typedef struct packed {
    logic [3:0][HALF_BITS-1:0] a;                 // index q is arr_q<q>_a
    logic [3:0][HALF_BITS-1:0] b;                 // index q is arr_q<q>_b
  } beat_t;

  typedef struct {
    int command;                                  // commands counted from the last core reset
    int index;                                    // beat within the command
    int beats;                                    // beats of that command
    int a_row;
    int b_row;
    beat_t data;
    bit undefined;                                // the pair broke the link protocol
    bit holes;                                    // the block dropped lines of the pair, whose rows keep older data
    bit no_line;                                  // a pair of no line, its bank marked full with no write
  } expect_t;

  typedef struct {
    int a_row;
    int b_row;
    bit a_fetch;
    bit b_fetch;
  } plan_t;

  // FILL STYLES
  typedef enum int {
    STYLE_ROW_INTERLEAVED,                        // A row r, B row r, in row order
    STYLE_ROW_SHUFFLED,                           // row-wise lines in random order
    STYLE_MIXED_SHUFFLED,                         // row-wise and transposed groups, random order
    STYLE_TRANSPOSED_INTERLEAVED                  // transposed groups, quarters permuted, A and B alternating
  } style_t;

  // RANDOM NUMBERS
  // Own generator, so runs repeat exactly in every simulator whatever $urandom does.
  class rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      longint unsigned value;
      value = next64() >> 16;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function row_t vector();
      row_t value;
      for (int i = 0; i < LINE_BITS / 64; i++)
        value[64*i +: 64] = next64();
      return value;
    endfunction
  endclass

  // ONE LINE OF THE FILL LINK
  class fill_line;
    row_t data;
    bit operand;
    bit layout;
    bit [7:0] row;
    bit [1:0] quarter;
    bit last;
  endclass

  // PANEL PAIR AND ITS LINE ORDER
  class panel_pair;
    int id;
    bit bad;                                      // sent with a wrong pair length
    bit rows_kept;                                // ended early, the rows sent compared and the others keeping older data
    row_t rows[2][ROWS];
    fill_line lines[$];

    function new(int pair_id, rng random, style_t style);
      id = pair_id;
      for (int operand = 0; operand < 2; operand++)
        for (int row = 0; row < ROWS; row++)
          rows[operand][row] = random.vector();
      build_lines(random, style);
    endfunction

    function fill_line row_line(rng random, int operand, int row);
      fill_line line = new();
      line.data = rows[operand][row];
      line.operand = operand[0];
      line.layout = LAYOUT_ROW;
      line.row = row[7:0];
      line.quarter = random.below(4);             // ignored by the design
      line.last = 0;
      return line;
    endfunction

    function fill_line transposed_line(rng random, int operand, int group, int quarter);
      fill_line line = new();
      for (int i = 0; i < 4; i++)
        line.data[QUARTER_BITS*i +: QUARTER_BITS] = rows[operand][4*group + i][QUARTER_BITS*quarter +: QUARTER_BITS];
      line.operand = operand[0];
      line.layout = LAYOUT_TRANSPOSED;
      line.row = {group[5:0], 2'(random.below(4))};   // low bits ignored by the design
      line.quarter = quarter[1:0];
      line.last = 0;
      return line;
    endfunction

    function void shuffle(rng random, ref fill_line list[$]);
      for (int i = list.size() - 1; i > 0; i--) begin
        int j = random.below(i + 1);
        fill_line swap = list[i];
        list[i] = list[j];
        list[j] = swap;
      end
    endfunction

    function void build_lines(rng random, style_t style);
      fill_line part[2][$];
      int order[4];
      lines.delete();

      case (style)
        STYLE_ROW_INTERLEAVED: begin
          for (int row = 0; row < ROWS; row++)
            for (int operand = 0; operand < 2; operand++)
              lines.push_back(row_line(random, operand, row));
        end

        STYLE_ROW_SHUFFLED: begin
          for (int row = 0; row < ROWS; row++)
            for (int operand = 0; operand < 2; operand++)
              lines.push_back(row_line(random, operand, row));
          shuffle(random, lines);
        end

        STYLE_MIXED_SHUFFLED: begin
          for (int operand = 0; operand < 2; operand++)
            for (int group = 0; group < ROWS / 4; group++)
              if (random.below(2) == 1)
                for (int quarter = 0; quarter < 4; quarter++)
                  lines.push_back(transposed_line(random, operand, group, quarter));
              else
                for (int i = 0; i < 4; i++)
                  lines.push_back(row_line(random, operand, 4*group + i));
          shuffle(random, lines);
        end

        STYLE_TRANSPOSED_INTERLEAVED: begin
          // quarters of each group in a random order, operands alternating line by line
          for (int operand = 0; operand < 2; operand++)
            for (int group = 0; group < ROWS / 4; group++) begin
              for (int i = 0; i < 4; i++)
                order[i] = i;
              for (int i = 3; i > 0; i--) begin
                int j = random.below(i + 1);
                int swap = order[i];
                order[i] = order[j];
                order[j] = swap;
              end
              for (int i = 0; i < 4; i++)
                part[operand].push_back(transposed_line(random, operand, group, order[i]));
            end
          while (part[0].size() > 0 || part[1].size() > 0) begin
            int operand = (part[0].size() == 0) ? 1 : (part[1].size() == 0) ? 0 : random.below(2);
            lines.push_back(part[operand].pop_front());
          end
        end

        default: ;
      endcase

      lines[lines.size() - 1].last = 1;
    endfunction

    // fill_last on line count, the rest of the pair never sent
    function void cut(int count, bit kept = 0);
      lines = lines[0:count-1];
      lines[count-1].last = 1;
      bad = !kept;
      rows_kept = kept;
    endfunction

    // extra lines that rewrite rows of the pair with new data, fill_last on the last of them
    function void extend(rng random, int extra);
      lines[lines.size() - 1].last = 0;
      for (int i = 0; i < extra; i++) begin
        fill_line line = row_line(random, random.below(2), random.below(ROWS));
        line.data = random.vector();
        lines.push_back(line);
      end
      lines[lines.size() - 1].last = 1;
      bad = 1;
    endfunction
  endclass

  // slice and quarter arithmetic, also for negative differences
  function automatic int wrap4(int value);
    return value & 3;
  endfunction

  // ARRAY PORT VIEW OF TWO VECTORS
  function automatic beat_t broadcast(row_t a_vector, row_t b_vector);
    beat_t beat;
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2; j++) begin
        beat.a[2*i + j] = a_vector[HALF_BITS*i +: HALF_BITS];
        beat.b[2*i + j] = b_vector[HALF_BITS*j +: HALF_BITS];
      end
    return beat;
  endfunction

  // TILE ORDERS
  function automatic bit order_available(bit order);
    return order == ORDER_3X3 && REUSE_DEPTH == 6;
  endfunction

  function automatic void tile_plan(bit order, ref plan_t plan[$]);
    plan_t step;
    plan.delete();
    if (order_available(order)) begin
      for (int k = 0; k < K_3X3; k++) begin
        for (int i = 0; i < 3; i++) begin
          step.a_row = K_3X3*i + k;
          step.b_row = K_3X3*i + k;
          step.a_fetch = 1;
          step.b_fetch = 1;
          plan.push_back(step);
        end
        for (int i = 0; i < 3; i++)
          for (int j = 0; j < 3; j++)
            if (i != j) begin
              step.a_row = K_3X3*i + k;
              step.b_row = K_3X3*j + k;
              step.a_fetch = 0;
              step.b_fetch = 0;
              plan.push_back(step);
            end
      end
    end
    else begin
      for (int k = 0; k < K_2X2; k++) begin
        step.a_fetch = 1;
        step.b_fetch = 1;
        step.a_row = k;
        step.b_row = k;
        plan.push_back(step);
        step.a_row = K_2X2 + k;
        step.b_row = K_2X2 + k;
        plan.push_back(step);
        step.a_fetch = 0;
        step.b_fetch = 0;
        step.a_row = k;
        step.b_row = K_2X2 + k;
        plan.push_back(step);
        step.a_row = K_2X2 + k;
        step.b_row = k;
        plan.push_back(step);
      end
    end
  endfunction

  // LINK PROTOCOL CHECKS
  // The L2's credit count as the interface defines it, and the line count of each pair. Each call
  // gives what one core_clk edge samples, and returns the errors that set the flags one edge later.
  // Since release 1.4 a line that the block drops from a full fill buffer is counted back in, as a
  // credit returned in the cycle after the edge of the drop. No credit can come in that cycle.
  class link_check_model;
    int held;                                     // credits the L2 holds for a line at the next edge
    int pair_lines;                               // lines of the pair so far
    int lowest = 0;                               // lowest count over the run
    string faults[$];

    function new();
      reset();
    endfunction

    function void reset();
      held = 0;
      pair_lines = 0;
    endfunction

    // credit: fill_credit in the cycle that this edge ends, usable from the next line on
    // dropped: the block dropped a line at the edge that began this cycle
    function void sample(bit ready, bit valid, bit last, bit credit, bit dropped, output bit overrun, output bit length);
      overrun = 0;
      length = 0;
      if (!ready) begin
        reset();
        return;
      end
      if (credit && dropped)
        faults.push_back("a credit in the cycle in which a dropped line is counted back");
      if (valid) begin
        overrun = held <= 0;
        pair_lines++;
        if (last)
          length = pair_lines < 2*ROWS;
        else
          length = pair_lines == 2*ROWS;
        if (last)
          pair_lines = 0;
      end
      held = held + int'(credit || dropped) - int'(valid);
      if (held < -16)
        held = -16;
      if (held < lowest)
        lowest = held;
    endfunction
  endclass

  // FILL BUFFER AS THE PORTS SHOW IT
  // A line on the port in cycle t enters the buffer at edge t+3, and a pop at an edge registers
  // fill_credit at that edge once the FILL_DEPTH opening credits are out (the pipeline and the credit
  // loop of the specification). A line that finds FILL_DEPTH lines at an edge at which none leaves
  // is dropped (release 1.4). Call edge_passed after each core_clk edge, then line_driven with the
  // line driven for the next edge.
  class fill_buffer_model;
    int occupancy;                                // lines in the buffer after the last edge
    int earlier;                                  // the same before it
    int opening;                                  // opening credits still to come
    bit taken[3];                                 // entry k: a line driven k + 1 falling edges ago
    string faults[$];

    function new();
      reset();
    endfunction

    function void reset();
      occupancy = 0;
      earlier = 0;
      opening = FILL_DEPTH;
      taken = '{1'b0, 1'b0, 1'b0};
    endfunction

    // ready, credit: fill_ready and fill_credit after the edge
    function void edge_passed(bit ready, bit credit, output bit pushed, output bit dropped, output bit popped);
      pushed = 1'b0;
      dropped = 1'b0;
      popped = 1'b0;
      earlier = occupancy;
      if (!ready) begin
        reset();
        return;
      end
      if (credit) begin
        if (opening > 0)
          opening--;
        else
          popped = 1'b1;
      end
      pushed = taken[2];
      dropped = pushed && occupancy == FILL_DEPTH && !popped;
      if (popped && occupancy == 0 && !pushed)
        faults.push_back("a credit for a pop from an empty fill buffer");
      occupancy = occupancy + int'(pushed && !dropped) - int'(popped);
      if (occupancy < 0 || occupancy > FILL_DEPTH)
        faults.push_back($sformatf("fill buffer occupancy %0d", occupancy));
    endfunction

    // line: a line on the port, taken at the next edge
    function void line_driven(bit line);
      taken[2] = taken[1];
      taken[1] = taken[0];
      taken[0] = line;
    endfunction
  endclass

  // WHOLE-BLOCK MODEL
  // Storage is kept as rows of both operands per bank. A line reaches it through the
  // fill rotation (chunk and address per slice) and a read leaves through the slice
  // outputs, the reuse entries, the crossbar realignment and the quadrant broadcast.
  class osb_model;
    row_t bank[2][2][ROWS];
    bit [3:0] written[2][2][ROWS];
    int bank_lines[2];
    bit full[2];
    bit spoiled[2];                               // a line of a bad pair went into the bank
    bit holes[2];                                 // lines of the pair in the bank were dropped
    bit no_line[2];                               // the bank holds a pair of no line
    int fill_bank;
    int read_bank;
    fill_line waiting[$];
    bit waiting_spoiled[$];
    bit waiting_holes[$];
    int waiting_empty[$];                         // pairs of no line behind each waiting line
    int empty_pairs;                              // pairs of no line ahead of the oldest waiting line
    int no_line_pairs;                            // pairs of no line ended since the reset
    int lost_ends;                                // dropped ends beyond the 15 that one waiting line keeps
    bit commands[$];
    expect_t expected[$];
    int served;
    row_t reuse_data[2][REUSE_DEPTH];
    int reuse_row[2][REUSE_DEPTH];
    int reuse_next[2];
    string faults[$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < 2; b++) begin
        full[b] = 0;
        spoiled[b] = 0;
        holes[b] = 0;
        no_line[b] = 0;
        bank_lines[b] = 0;
        for (int operand = 0; operand < 2; operand++)
          for (int row = 0; row < ROWS; row++)
            written[b][operand][row] = 4'b0000;
      end
      fill_bank = 0;
      read_bank = 0;
      waiting.delete();
      waiting_spoiled.delete();
      waiting_holes.delete();
      waiting_empty.delete();
      empty_pairs = 0;
      no_line_pairs = 0;
      lost_ends = 0;
      commands.delete();
      expected.delete();
      served = 0;
      for (int operand = 0; operand < 2; operand++) begin
        reuse_next[operand] = 0;
        for (int e = 0; e < REUSE_DEPTH; e++)
          reuse_row[operand][e] = -1;
      end
    endfunction

    // fill rotation: the chunk and address each slice takes from a line
    static function void rotate(fill_line line, output chunk_t chunk[SLICES], output int address[SLICES]);
      int r = line.row;
      int q = line.quarter;
      for (int s = 0; s < SLICES; s++) begin
        if (line.layout == LAYOUT_ROW) begin
          address[s] = r;
          chunk[s] = line.data[QUARTER_BITS*wrap4(s - r) +: QUARTER_BITS];
        end
        else begin
          int i = wrap4(s - q);
          address[s] = 4*(r / 4) + i;
          chunk[s] = line.data[QUARTER_BITS*i +: QUARTER_BITS];
        end
      end
    endfunction

    // hole: lines of this line's pair were dropped before it, so rows of the bank keep older data
    function void write_line(fill_line line, bit bad, bit hole);
      chunk_t chunk[SLICES];
      int address[SLICES];
      rotate(line, chunk, address);
      spoiled[fill_bank] |= bad;
      holes[fill_bank] |= hole;
      for (int s = 0; s < SLICES; s++) begin
        int quarter = wrap4(s - address[s]);       // slice s holds quarter (s - r) mod 4 of row r
        if (written[fill_bank][line.operand][address[s]][quarter] && !spoiled[fill_bank] && !holes[fill_bank])
          faults.push_back($sformatf("bank %0d operand %0d row %0d quarter %0d written twice in one pair",
                                     fill_bank, line.operand, address[s], quarter));
        written[fill_bank][line.operand][address[s]][quarter] = 1'b1;
        bank[fill_bank][line.operand][address[s]][QUARTER_BITS*quarter +: QUARTER_BITS] = chunk[s];
      end
      bank_lines[fill_bank]++;
      if (line.last && (spoiled[fill_bank] || holes[fill_bank])) begin
        full[fill_bank] = 1;
        fill_bank ^= 1;
      end
      else if (line.last) begin
        if (bank_lines[fill_bank] != 2*ROWS)
          faults.push_back($sformatf("pair in bank %0d ended after %0d lines", fill_bank, bank_lines[fill_bank]));
        for (int operand = 0; operand < 2; operand++)
          for (int row = 0; row < ROWS; row++)
            if (written[fill_bank][operand][row] != 4'b1111)
              faults.push_back($sformatf("pair in bank %0d ended with operand %0d row %0d incomplete",
                                         fill_bank, operand, row));
        full[fill_bank] = 1;
        fill_bank ^= 1;
      end
    endfunction

    // slice outputs for one row: slice s returns quarter (s - r) mod 4
    function row_t slice_read(int b, int operand, int row);
      row_t sliced;
      for (int s = 0; s < SLICES; s++)
        sliced[QUARTER_BITS*s +: QUARTER_BITS] = bank[b][operand][row][QUARTER_BITS*wrap4(s - row) +: QUARTER_BITS];
      return sliced;
    endfunction

    // crossbar: output quarter q comes from slice (q + r) mod 4
    static function row_t realign(row_t sliced, int row);
      row_t vector;
      for (int q = 0; q < 4; q++)
        vector[QUARTER_BITS*q +: QUARTER_BITS] = sliced[QUARTER_BITS*wrap4(q + row) +: QUARTER_BITS];
      return vector;
    endfunction

    function row_t operand_beat(int b, int operand, int row, bit fetch);
      int entry = -1;
      if (fetch) begin
        entry = reuse_next[operand];
        reuse_next[operand] = (reuse_next[operand] + 1) % REUSE_DEPTH;
        reuse_data[operand][entry] = slice_read(b, operand, row);
        reuse_row[operand][entry] = row;
      end
      else begin
        for (int e = 0; e < REUSE_DEPTH; e++)
          if (reuse_row[operand][e] == row)
            entry = e;
        if (entry < 0) begin
          faults.push_back($sformatf("operand %0d row %0d reused but not held", operand, row));
          return slice_read(b, operand, row);
        end
      end
      return realign(reuse_data[operand][entry], row);
    endfunction

    function void serve(bit order);
      plan_t plan[$];
      expect_t beat;
      tile_plan(order, plan);
      foreach (plan[n]) begin
        beat.command = served;
        beat.index = n;
        beat.beats = plan.size();
        beat.a_row = plan[n].a_row;
        beat.b_row = plan[n].b_row;
        beat.undefined = spoiled[read_bank];
        beat.holes = holes[read_bank];
        beat.no_line = no_line[read_bank];
        beat.data = broadcast(operand_beat(read_bank, OPERAND_A, plan[n].a_row, plan[n].a_fetch),
                              operand_beat(read_bank, OPERAND_B, plan[n].b_row, plan[n].b_fetch));
        expected.push_back(beat);
      end
      served++;
      full[read_bank] = 0;
      spoiled[read_bank] = 0;
      holes[read_bank] = 0;
      no_line[read_bank] = 0;
      bank_lines[read_bank] = 0;
      for (int operand = 0; operand < 2; operand++)
        for (int row = 0; row < ROWS; row++)
          written[read_bank][operand][row] = 4'b0000;
      read_bank ^= 1;
    endfunction

    // write waiting lines and serve commands until neither can move
    function void advance();
      bit moved = 1;
      while (moved) begin
        moved = 0;
        while ((empty_pairs > 0 || waiting.size() > 0) && !full[fill_bank]) begin
          if (empty_pairs > 0)
            end_empty_pair();
          else
            pop_line();
          moved = 1;
        end
        if (commands.size() > 0 && full[read_bank]) begin
          serve(commands.pop_front());
          moved = 1;
        end
      end
    endfunction

    // The oldest waiting line. The pairs of no line behind it are ended before the next line is written.
    function void pop_line();
      fill_line line = waiting.pop_front();
      bit bad = waiting_spoiled.pop_front();
      bit hole = waiting_holes.pop_front();
      empty_pairs = waiting_empty.pop_front();
      write_line(line, bad, hole);
    endfunction

    // A pair of no line takes the fill bank with no write, so its rows keep the data of the pair read before.
    function void end_empty_pair();
      holes[fill_bank] = 1;
      no_line[fill_bank] = 1;
      full[fill_bank] = 1;
      fill_bank ^= 1;
      empty_pairs--;
      no_line_pairs++;
    endfunction

    // The block drops a line only with FILL_DEPTH lines waiting, none of them popped yet. A dropped fill_last
    // ends the pair of the newest waiting line if that line has no end yet, and the rows of that pair not sent
    // keep older data. Otherwise it is a pair of no line behind that line, up to 15 of them, and a further end
    // is lost. The commands from then on read the pair after the one they name, until a core reset.
    function void drop_last();
      int newest = waiting.size() - 1;
      fill_line line;
      if (waiting.size() != FILL_DEPTH)
        faults.push_back($sformatf("a last line dropped with %0d lines waiting", waiting.size()));
      if (newest < 0)
        return;
      if (!waiting[newest].last) begin
        line = new waiting[newest];               // the pair's own line object stays as sent
        line.last = 1;
        waiting[newest] = line;
        waiting_holes[newest] = 1;
      end
      else if (waiting_empty[newest] < 15)
        waiting_empty[newest]++;
      else
        lost_ends++;
    endfunction

    // a line that enters the fill buffer; hole: lines of its pair were dropped before it
    function void push_line(fill_line line, bit bad = 0, bit hole = 0);
      waiting.push_back(line);
      waiting_spoiled.push_back(bad);
      waiting_holes.push_back(hole);
      waiting_empty.push_back(0);
      advance();
    endfunction

    function void push_command(bit order);
      commands.push_back(order);
      advance();
    endfunction

    function int beats_of(bit order);
      return order_available(order) ? 9*K_3X3 : 4*K_2X2;
    endfunction
  endclass

endpackage
