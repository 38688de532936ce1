package dsk_tb_pkg;

  import dsk_pkg::*;

  // ring flits
  localparam bit [3:0] OP_READ = 4'h1;
  localparam bit [3:0] OP_WRITE = 4'h2;
  localparam bit [3:0] OP_READ_RESPONSE = 4'h8;
  localparam bit [3:0] OP_WRITE_RESPONSE = 4'h9;
  localparam bit [3:0] OP_ERROR = 4'hA;
  localparam bit [3:0] OP_BUSY = 4'hB;

  localparam bit [5:0] NODE = 6'd1;
  localparam bit [5:0] MASTER = 6'd0;

  // one kind of word on a link in every cycle, for the counter runs
  typedef enum int {FILL_NONE, FILL_LATE, FILL_DROP, FILL_PROBE} fill_t;

  int errors = 0;
  int error_limit = 40;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit) begin
      $display("MISMATCH %0t ps: %s", $time, text);
    end
  endfunction

  function automatic bit [63:0] make_flit(bit [3:0] opcode, bit [5:0] destination, bit [5:0] source,
                                          bit [15:0] address, bit [31:0] data);
    return {opcode, destination, source, address, data};
  endfunction

  function automatic bit [3:0] flit_opcode(bit [63:0] flit);
    return flit[63:60];
  endfunction

  function automatic bit [5:0] flit_destination(bit [63:0] flit);
    return flit[59:54];
  endfunction

  function automatic bit [5:0] flit_source(bit [63:0] flit);
    return flit[53:48];
  endfunction

  function automatic bit [15:0] flit_address(bit [63:0] flit);
    return flit[47:32];
  endfunction

  function automatic bit [31:0] flit_data(bit [63:0] flit);
    return flit[31:0];
  endfunction

  // the response that a request gets, data aside
  function automatic bit [63:0] response_to(bit [63:0] request, bit [3:0] opcode, bit [31:0] data);
    return make_flit(opcode, flit_source(request), NODE, flit_address(request), data);
  endfunction

  function automatic bit [99:0] make_word(bit [1:0] kind, bit [3:0] source, bit [5:0] path,
                                          bit [15:0] send, bit [71:0] payload);
    return {kind, source, path, send, payload};
  endfunction

  function automatic bit [71:0] random_payload();
    return {$urandom(), $urandom(), 8'($urandom())};
  endfunction

endpackage
