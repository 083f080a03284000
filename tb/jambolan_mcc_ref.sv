// Reference model and stream formats of Jambolan-MCC for its testbench.
package jambolan_mcc_ref;

  localparam longint unsigned P = 64'h7800_0001;
  localparam longint unsigned NONRESIDUE = 11;
  localparam int PAGE_WORDS = 2048;

  typedef logic [3:0][30:0] element_t;  // coefficient i in [i]

  // OPCODES
  localparam logic [3:0] OP_ACCESS = 4'h1;
  localparam logic [3:0] OP_OPEN = 4'h2;
  localparam logic [3:0] OP_CLOSE = 4'h3;
  localparam logic [3:0] OP_CFG_BETA = 4'h4;
  localparam logic [3:0] OP_CFG_GAMMA = 4'h5;

  // STATUS BITS
  localparam int ORDER = 51;
  localparam int IDLE = 52;
  localparam int PAGE = 53;
  localparam int OPCODE = 54;
  localparam int FIELD = 55;
  localparam int LOAD_LAST = 56;
  localparam int LOAD_FIRST = 57;
  localparam int NO_CHALLENGE = 58;

  // BASE FIELD
  function automatic longint unsigned add_p(longint unsigned x, longint unsigned y);
    return (x + y) % P;
  endfunction

  function automatic longint unsigned sub_p(longint unsigned x, longint unsigned y);
    return (x + P - y) % P;
  endfunction

  function automatic longint unsigned mul_p(longint unsigned x, longint unsigned y);
    return (x * y) % P;
  endfunction

  // EXTENSION FIELD
  function automatic element_t constant(longint unsigned x);
    element_t result;
    result = '0;
    result[0] = 31'(x % P);
    return result;
  endfunction

  function automatic element_t ext_add(element_t x, element_t y);
    element_t result;
    for (int i = 0; i < 4; i++)
      result[i] = 31'(add_p(x[i], y[i]));
    return result;
  endfunction

  function automatic element_t ext_sub(element_t x, element_t y);
    element_t result;
    for (int i = 0; i < 4; i++)
      result[i] = 31'(sub_p(x[i], y[i]));
    return result;
  endfunction

  function automatic element_t ext_scale(element_t x, longint unsigned s);
    element_t result;
    for (int i = 0; i < 4; i++)
      result[i] = 31'(mul_p(x[i], s));
    return result;
  endfunction

  // Schoolbook product, terms with i + j >= 4 wrap with x^4 = 11
  function automatic element_t ext_mul(element_t x, element_t y);
    longint unsigned sum [4];
    longint unsigned term;
    element_t result;
    for (int k = 0; k < 4; k++)
      sum[k] = 0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        term = mul_p(x[i], y[j]);
        if (i + j >= 4)
          term = mul_p(term, NONRESIDUE);
        sum[(i + j) % 4] = add_p(sum[(i + j) % 4], term);
      end
    end
    for (int k = 0; k < 4; k++)
      result[k] = 31'(sum[k]);
    return result;
  endfunction

  // beta - (a + g1 v_lo + g2 v_hi + g3 t)
  function automatic element_t tuple_factor(element_t beta, element_t gamma1, element_t gamma2, element_t gamma3,
                                            longint unsigned address, longint unsigned low, longint unsigned high,
                                            longint unsigned timestamp);
    element_t fingerprint;
    fingerprint = ext_add(ext_add(ext_scale(gamma1, low), ext_scale(gamma2, high)), ext_scale(gamma3, timestamp));
    fingerprint = ext_add(fingerprint, constant(address));
    return ext_sub(beta, fingerprint);
  endfunction

  // RANDOM NUMBERS
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function longint unsigned below(longint unsigned bound);
      return next() % bound;
    endfunction

    function bit chance(int percent);
      return next() % 100 < longint'(percent);
    endfunction

    function logic [127:0] bits128();
      return {next(), next()};
    endfunction

    // One coefficient in ten is 0, 1, p - 2 or p - 1
    function element_t element();
      longint unsigned edges [4] = '{0, 1, P - 2, P - 1};
      element_t value;
      for (int i = 0; i < 4; i++)
        value[i] = 31'(chance(10) ? edges[below(4)] : below(P));
      return value;
    endfunction
  endclass

  // RECORDS
  function automatic logic [127:0] access_record(logic [29:0] address, logic [15:0] low, logic [15:0] high,
                                                 logic [29:0] timestamp, logic [31:0] spare = '0);
    return {OP_ACCESS, spare, timestamp, high, low, address};
  endfunction

  function automatic logic [127:0] open_record(logic [18:0] page, logic [104:0] spare = '0);
    return {OP_OPEN, spare[104:11], page, spare[10:0]};
  endfunction

  function automatic logic [127:0] close_record(logic [123:0] spare = '0);
    return {OP_CLOSE, spare};
  endfunction

  function automatic logic [127:0] cfg_record(logic [3:0] opcode, element_t value);
    return {opcode, value};
  endfunction

  // LOAD, SWEEP AND PRODUCT BEATS
  function automatic logic [63:0] header_beat(logic [18:0] page, logic [42:0] spare = '0);
    return {1'b0, 1'b1, spare, page};
  endfunction

  function automatic logic [63:0] word_beat(logic [61:0] word, bit first, bit last);
    return {last, first, word};
  endfunction

  function automatic logic [61:0] pack_word(logic [15:0] low, logic [15:0] high, logic [29:0] timestamp);
    return {timestamp, high, low};
  endfunction

  function automatic logic [63:0] product_beat(logic [30:0] low, logic [30:0] high);
    return {2'b00, high, low};
  endfunction

  // REFERENCE MODEL
  typedef enum int {S_IDLE, S_HEADER, S_LOAD, S_OPEN, S_CLOSING} page_state_t;

  // Acts on transfers in the order the block takes them. The bench reads the beats due on the sweep and
  // product streams, and the complaints about transfers that the interface forbids.
  class reference_model;
    page_state_t  state;
    element_t     beta;
    element_t     gamma [1:3];
    bit           beta_set;
    bit           gamma_set;
    logic [18:0]  page;
    bit           no_challenge;
    element_t     read_product;
    element_t     write_product;
    logic [61:0]  image [PAGE_WORDS];
    int           word;
    int           violations;
    int           rejected;
    int           dropped;
    logic [10:0]  first_index;
    logic [58:51] flags;
    int           closes;
    logic [127:0] held [$];  // records taken while they had to wait
    logic [63:0]  sweep_due [$];
    logic [63:0]  product_due [$];
    string        complaints [$];

    function new();
      for (int i = 0; i < PAGE_WORDS; i++)
        image[i] = '0;
      page = '0;
      word = 0;
      closes = 0;
      no_challenge = 1'b0;
      beta = '0;
      gamma[1] = '0;
      gamma[2] = '0;
      gamma[3] = '0;
      read_product = '0;
      write_product = '0;
      reset();
    endfunction

    // The SRAM contents survive, but no later check depends on them
    function void reset();
      state = S_IDLE;
      beta_set = 1'b0;
      gamma_set = 1'b0;
      clear_status();
      held.delete();
      sweep_due.delete();
      product_due.delete();
    endfunction

    function void clear_status();
      violations = 0;
      rejected = 0;
      dropped = 0;
      first_index = '0;
      flags = '0;
    endfunction

    function void reject(int flag);
      flags[flag] = 1'b1;
      if (rejected < 4095)
        rejected++;
    endfunction

    function element_t factor(longint unsigned address, logic [61:0] stored);
      return tuple_factor(beta, gamma[1], gamma[2], gamma[3], address, stored[15:0], stored[31:16], stored[61:32]);
    endfunction

    function void configure(logic [127:0] record);
      element_t value;
      value = record[123:0];
      for (int i = 0; i < 4; i++) begin
        if (longint'(value[i]) >= P) begin
          reject(FIELD);
          return;
        end
      end
      if (record[127:124] == OP_CFG_BETA) begin
        beta = value;
        beta_set = 1'b1;
      end else begin
        gamma[1] = value;
        gamma[2] = ext_mul(value, value);
        gamma[3] = ext_mul(gamma[2], value);
        gamma_set = 1'b1;
      end
    endfunction

    function void access(logic [127:0] record);
      logic [29:0] address;
      logic [61:0] old_word;
      logic [61:0] new_word;
      address = record[29:0];
      old_word = image[address[10:0]];
      new_word = record[91:30];
      if (old_word[61:32] >= new_word[61:32]) begin
        if (violations == 0)
          first_index = address[10:0];
        if (violations < 65535)
          violations++;
      end
      image[address[10:0]] = new_word;
      read_product = ext_mul(read_product, factor(address, old_word));
      write_product = ext_mul(write_product, factor(address, new_word));
    endfunction

    function void close();
      sweep_due.push_back(header_beat(page));
      for (int i = 0; i < PAGE_WORDS; i++) begin
        sweep_due.push_back(word_beat(image[i], 1'b0, i == PAGE_WORDS - 1));
        read_product = ext_mul(read_product, factor({page, 11'(i)}, image[i]));
      end
      if (no_challenge) begin
        read_product = '0;
        write_product = '0;
      end
      product_due.push_back(header_beat(page));
      product_due.push_back(product_beat(read_product[0], read_product[1]));
      product_due.push_back(product_beat(read_product[2], read_product[3]));
      product_due.push_back(product_beat(write_product[0], write_product[1]));
      product_due.push_back(product_beat(write_product[2], write_product[3]));
      // LANES is the design's own and stays zero here
      product_due.push_back({2'b10, 3'b000, flags, 12'(dropped), 12'(rejected), first_index, 16'(violations)});
      clear_status();
      closes++;
      state = S_CLOSING;
    endfunction

    function void apply(logic [127:0] record);
      case (record[127:124])
        OP_CFG_BETA, OP_CFG_GAMMA:
          if (state == S_OPEN)
            reject(ORDER);
          else
            configure(record);
        OP_OPEN:
          if (state == S_OPEN)
            reject(ORDER);
          else begin
            page = record[29:11];
            read_product = constant(1);
            write_product = constant(1);
            no_challenge = !(beta_set && gamma_set);
            if (no_challenge)
              flags[NO_CHALLENGE] = 1'b1;
            state = S_HEADER;
          end
        OP_ACCESS:
          if (state != S_OPEN)
            reject(IDLE);
          else if (record[29:11] != page)
            reject(PAGE);
          else
            access(record);
        OP_CLOSE:
          if (state != S_OPEN)
            reject(IDLE);
          else
            close();
        default:
          reject(OPCODE);
      endcase
    endfunction

    function void release_held();
      while (held.size() != 0 && (state == S_IDLE || state == S_OPEN))
        apply(held.pop_front());
    endfunction

    function void record(logic [127:0] value);
      if (state == S_HEADER || state == S_LOAD) begin
        complaints.push_back($sformatf("record %h taken before the load of page %h was folded", value, page));
        held.push_back(value);
      end else if (state == S_CLOSING) begin
        complaints.push_back($sformatf("record %h taken before the product beats of page %h were sent", value, page));
        held.push_back(value);
      end else
        apply(value);
    endfunction

    function void load(logic [63:0] beat);
      case (state)
        S_HEADER:
          if (beat[62] && !beat[63] && beat[18:0] == page) begin
            state = S_LOAD;
            word = 0;
          end else if (dropped < 4095)
            dropped++;
        S_LOAD: begin
          image[word] = beat[61:0];
          write_product = ext_mul(write_product, factor({page, 11'(word)}, beat[61:0]));
          if (beat[62])
            flags[LOAD_FIRST] = 1'b1;
          if (beat[63] != (word == PAGE_WORDS - 1))
            flags[LOAD_LAST] = 1'b1;
          word++;
          if (word == PAGE_WORDS) begin
            state = S_OPEN;
            release_held();
          end
        end
        default:
          complaints.push_back($sformatf("load beat %h taken outside a load", beat));
      endcase
    endfunction

    // The status beat has been sent
    function void page_sent();
      if (state == S_CLOSING) begin
        state = S_IDLE;
        release_held();
      end
    endfunction
  endclass

endpackage
