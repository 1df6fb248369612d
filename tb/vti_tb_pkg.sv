package vti_tb_pkg;

  // register numbers
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CONTROL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_CONFIG = 10'h003;
  localparam logic [9:0] REG_FEEDBACK_ENABLE = 10'h004;
  localparam logic [9:0] REG_FEEDBACK_WORKING = 10'h005;
  localparam logic [9:0] REG_COUNTER = 10'h080;
  localparam logic [31:0] ID_EXPECTED = 32'h5654_4902;

  // packet kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // ring positions seen from the master
  localparam int NODE_FIRST = 0;
  localparam int NODE_SECOND = 1;
  localparam int NODE_DUT = 2;
  localparam int NODE_LAST = 3;

  // spec figures
  localparam int HIT_LATENCY = 8;
  localparam int L2_MAX_RESPONSE = 512;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam int WAITING_READ_CYCLES = 8;
  localparam int MQ_ENTRIES = 16;
  localparam int FB_WAITING_REQUESTS = 258;

  // The turnaround of a miss queue entry is the L2 round trip and about 20 cycles, which the
  // bench takes as at most 30.
  localparam int TURNAROUND_EXTRA_CYCLES = 30;

  // Each reset pin passes a two-flop synchronizer before it acts, so the outputs are low
  // from the fourth edge after the pin falls. Transfers on the edges before that are
  // neither required nor checked.
  localparam int RESET_ASSERT_EDGES = 4;

  // responses from the block pass one node on the way back to the master
  localparam logic [3:0] DUT_RESPONSE_HOP = 4'd1;

  typedef struct packed {
    logic [3:0][23:0] u;
    logic [3:0][23:0] v;
    logic [7:0] lod;
    logic [2:0] pt_sel;
  } quad_t;

  // expected translation of one quad
  typedef struct {
    quad_t quad;
    longint accept_cycle;
    int collisions;
    int lookups;
    logic [239:0] data;
    logic [3:0] mip;
    logic [26:0] key [4];
    logic [23:0] line_key [4];
    logic [39:0] address [4];
    logic [31:0] entry [4];
    bit candidate [4];
    bit qualifying;
    int frame_low;
    int frame_high;
  } expect_t;

  // check bookkeeping
  int unsigned error_count;
  int check_pass [string];
  int check_fail [string];
  string check_names [$];

  function automatic void check_declare(string name);
    if (!check_pass.exists(name)) begin
      check_pass[name] = 0;
      check_fail[name] = 0;
      check_names.push_back(name);
    end
  endfunction

  function automatic void check_ok(string name);
    check_declare(name);
    check_pass[name] = check_pass[name] + 1;
  endfunction

  function automatic void check_bad(string name, string message);
    check_declare(name);
    check_fail[name] = check_fail[name] + 1;
    error_count++;
    if (error_count <= 60) begin
      $display("ERROR %s at %0.3f ns: %s", name, $realtime, message);
    end
  endfunction

  function automatic void check(bit condition, string name, string message);
    if (condition) begin
      check_ok(name);
    end
    else begin
      check_bad(name, message);
    end
  endfunction

  function automatic void report_checks();
    foreach (check_names[index]) begin
      string name;
      name = check_names[index];
      $display("CHECK %-28s %s pass %0d fail %0d", name, (check_fail[name] == 0) ? "ok  " : "FAIL",
               check_pass[name], check_fail[name]);
    end
  endfunction

  // quad front end
  function automatic logic [3:0] request_mip(logic [7:0] lod, logic [3:0] last_mip);
    return (lod[7:4] < last_mip) ? lod[7:4] : last_mip;
  endfunction

  function automatic logic [9:0] page_of(logic [23:0] coord, logic [3:0] mip);
    logic [31:0] wide;
    wide = {8'b0, coord} >> (14 + mip);
    return wide[9:0];
  endfunction

  function automatic logic [26:0] page_key(logic [2:0] pt_sel, logic [3:0] mip, logic [9:0] page_y, logic [9:0] page_x);
    return {pt_sel, mip, page_y, page_x};
  endfunction

  function automatic logic [2:0] key_bank(logic [26:0] key);
    return {key[10], key[1:0]};
  endfunction

  function automatic logic [23:0] key_line(logic [26:0] key);
    return {key[26:24], key[23:20], key[19:11], key[9:2]};
  endfunction

  function automatic logic [20:0] line_index(logic [23:0] line_key);
    return line_key[20:0];
  endfunction

  function automatic logic [6:0] line_set(logic [23:0] line_key);
    return line_key[6:0] ^ line_key[13:7] ^ line_key[20:14] ^ {4'b0, line_key[23:21]};
  endfunction

  function automatic logic [39:0] line_address(logic [39:0] base, logic [23:0] line_key);
    logic [39:0] aligned;
    aligned = {base[39:5], 5'b0};
    return aligned + {14'b0, line_index(line_key), 5'b0};
  endfunction

  // coordinate whose page at the given mip is page, with noise in the bits below
  function automatic logic [23:0] coordinate(logic [9:0] page, logic [3:0] mip, logic [23:0] noise);
    logic [47:0] wide;
    logic [47:0] low_mask;
    low_mask = (48'd1 << (14 + mip)) - 48'd1;
    wide = ({38'b0, page} << (14 + mip)) | ({24'b0, noise} & low_mask);
    return wide[23:0];
  endfunction

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hff51_afd7_ed55_8ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ce_b9fe_1a85_ec53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  // The page table is a function of the line address. Bits [39:36] of the address pick how
  // entries are made, and bits [25:22] give the mip of the line when the base has bits [25:5] zero.
  function automatic logic [31:0] table_entry(logic [39:0] address, logic [2:0] bank);
    logic [63:0] hash;
    logic [3:0] policy;
    logic [3:0] mip;
    logic [3:0] resident;
    logic mapped;
    hash = mix({address[39:5], 26'b0} ^ {61'b0, bank} ^ 64'h9e37_79b9_7f4a_7c15);
    policy = address[39:36];
    mip = address[25:22];
    case (policy)
      4'd0: begin
        resident = mip;
        mapped = 1'b1;
      end
      4'd1: begin
        resident = (mip >= 4'd14) ? 4'd15 : mip + 4'd1 + {3'b0, hash[40]};
        mapped = 1'b1;
      end
      4'd2: begin
        resident = mip;
        mapped = 1'b0;
      end
      4'd3: begin
        mapped = hash[41] | hash[42];
        if (hash[44:43] == 2'd0 && mip != 4'd15) begin
          resident = mip + 4'd1;
        end
        else if (hash[44:43] == 2'd3 && mip != 4'd0) begin
          resident = mip - 4'd1;
        end
        else begin
          resident = mip;
        end
      end
      default: begin
        resident = hash[47:44];
        mapped = hash[48] | hash[49];
      end
    endcase
    return {hash[56:50], mapped, resident, hash[19:0]};
  endfunction

  function automatic logic [255:0] table_line(logic [39:0] address);
    logic [255:0] line;
    for (int bank = 0; bank < 8; bank++) begin
      line[32*bank +: 32] = table_entry(address, 3'(bank));
    end
    return line;
  endfunction

  // address generator
  function automatic logic [59:0] output_pixel(logic [23:0] u, logic [23:0] v, logic [3:0] mip, logic [31:0] entry);
    logic [3:0] resident;
    logic [7:0] flags;
    logic mapped;
    logic fallback;
    logic [23:0] shifted_u;
    logic [23:0] shifted_v;
    logic [23:0] physical_u;
    logic [23:0] physical_v;
    resident = entry[23:20];
    flags = entry[31:24];
    mapped = flags[0];
    fallback = resident > mip;
    shifted_u = u >> resident;
    shifted_v = v >> resident;
    physical_u = mapped ? {entry[9:0], shifted_u[13:0]} : 24'b0;
    physical_v = mapped ? {entry[19:10], shifted_v[13:0]} : 24'b0;
    return {flags[7:2], fallback, mapped, resident, physical_v, physical_u};
  endfunction

  function automatic bit is_candidate(logic [3:0] mip, logic [31:0] entry);
    return !entry[24] || entry[23:20] > mip;
  endfunction

  // whole quad against one descriptor
  function automatic expect_t translate(quad_t quad, logic [39:0] base, logic [3:0] last_mip);
    expect_t result;
    int pixel_lane [4];
    int per_bank [8];
    logic [26:0] key;
    result.quad = quad;
    result.mip = request_mip(quad.lod, last_mip);
    result.lookups = 0;
    result.collisions = 0;
    result.qualifying = 1'b0;
    result.accept_cycle = 0;
    result.frame_low = 0;
    result.frame_high = 0;
    for (int bank = 0; bank < 8; bank++) begin
      per_bank[bank] = 0;
    end

    // duplicate merge in order of first pixel
    for (int pixel = 0; pixel < 4; pixel++) begin
      key = page_key(quad.pt_sel, result.mip, page_of(quad.v[pixel], result.mip), page_of(quad.u[pixel], result.mip));
      pixel_lane[pixel] = -1;
      for (int lane = 0; lane < result.lookups; lane++) begin
        if (result.key[lane] == key) begin
          pixel_lane[pixel] = lane;
        end
      end
      if (pixel_lane[pixel] < 0) begin
        pixel_lane[pixel] = result.lookups;
        result.key[result.lookups] = key;
        result.lookups++;
      end
    end

    // entries, collisions and candidates
    for (int lane = 0; lane < 4; lane++) begin
      if (lane < result.lookups) begin
        result.line_key[lane] = key_line(result.key[lane]);
        result.address[lane] = line_address(base, result.line_key[lane]);
        result.entry[lane] = table_entry(result.address[lane], key_bank(result.key[lane]));
        result.candidate[lane] = is_candidate(result.mip, result.entry[lane]);
        per_bank[key_bank(result.key[lane])]++;
      end
      else begin
        result.key[lane] = '0;
        result.line_key[lane] = '0;
        result.address[lane] = '0;
        result.entry[lane] = '0;
        result.candidate[lane] = 1'b0;
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (per_bank[bank] - 1 > result.collisions) begin
        result.collisions = per_bank[bank] - 1;
      end
    end

    for (int pixel = 0; pixel < 4; pixel++) begin
      result.data[60*pixel +: 60] = output_pixel(quad.u[pixel], quad.v[pixel], result.mip, result.entry[pixel_lane[pixel]]);
    end
    return result;
  endfunction

  // quads built from pages: page x {line x, bank[1:0]}, page y {line y, bank[2]}
  function automatic logic [9:0] line_page_x(int line_x, int bank);
    return {8'(line_x), 2'(bank)};
  endfunction

  function automatic logic [9:0] line_page_y(int line_y, int bank);
    return {9'(line_y), 1'(bank >> 2)};
  endfunction

  function automatic int set_of_line(int pt_sel, int mip, int line_x, int line_y);
    return int'(line_set({3'(pt_sel), 4'(mip), 9'(line_y), 8'(line_x)}));
  endfunction

  function automatic quad_t quad_of_pages(int pt_sel, logic [7:0] lod, logic [3:0] mip, logic [9:0] page_x [4],
                                          logic [9:0] page_y [4]);
    quad_t quad;
    quad.pt_sel = 3'(pt_sel);
    quad.lod = lod;
    for (int pixel = 0; pixel < 4; pixel++) begin
      quad.u[pixel] = coordinate(page_x[pixel], mip, 24'($urandom));
      quad.v[pixel] = coordinate(page_y[pixel], mip, 24'($urandom));
    end
    return quad;
  endfunction

  // pixel p on bank banks[p] of line lines_x[p], lines_y[p]
  function automatic quad_t quad_of_lines(int pt_sel, logic [3:0] mip, int lines_x [4], int lines_y [4], int banks [4]);
    logic [9:0] page_x [4];
    logic [9:0] page_y [4];
    for (int pixel = 0; pixel < 4; pixel++) begin
      page_x[pixel] = line_page_x(lines_x[pixel], banks[pixel]);
      page_y[pixel] = line_page_y(lines_y[pixel], banks[pixel]);
    end
    return quad_of_pages(pt_sel, {mip, 4'($urandom)}, mip, page_x, page_y);
  endfunction

  // ring packets
  function automatic logic [47:0] packet(logic [1:0] kind, logic [3:0] hop, logic [9:0] register, logic [31:0] data);
    return {kind, hop, register, data};
  endfunction

  function automatic string packet_text(logic [47:0] value);
    return $sformatf("kind %0d hop %0d reg %03h data %08h", value[47:46], value[45:42], value[41:32], value[31:0]);
  endfunction

endpackage
