`timescale 1ns/1ps

module tb_tree;

  // BLOCK STATES
  localparam int IN_TREE = 0;
  localparam int READ = 1;      // read from memory, not yet accepted by the stash
  localparam int FILLING = 2;   // first beat accepted
  localparam int STASHED = 3;   // both beats accepted
  localparam int LEAVING = 4;   // first write-back beat seen, bucket not complete

  typedef struct {
    int          state;
    logic [23:0] leaf;
    logic [255:0] data0;
    logic [255:0] data1;
    longint      bucket;
    int          path;
    int          held_by;       // path whose write-back must end first, else -1
    longint      complete_cycle;
  } block_t;

  block_t blocks[logic [31:0]];
  logic [31:0] addresses[$];

  // BUCKETS OF THE SPARSE TREE
  bit [3:0][31:0] bucket_addr[longint];
  int bucket_count[longint];

  // PENDING WRITE-BACKS BY BUCKET, IN PATH ORDER
  int pending[longint][$];

  int lost_on_overwrite;

  initial
    lost_on_overwrite = 0;

  function automatic longint key(int level, logic [23:0] leaf);
    longint prefix;
    prefix = (level == 0) ? 0 : longint'(leaf >> (24 - level));
    return (longint'(level) << 32) | prefix;
  endfunction

  function automatic int depth(logic [23:0] a, logic [23:0] b);
    int d;
    d = 0;
    while (d < 24 && a[23 - d] == b[23 - d])
      d++;
    return d;
  endfunction

  function automatic bit exists(logic [31:0] addr);
    return blocks.exists(addr);
  endfunction

  // Reading a missing entry would create it, so every lookup of a block that may be gone comes here
  function automatic int state_of(logic [31:0] addr);
    return blocks.exists(addr) ? blocks[addr].state : -1;
  endfunction

  function automatic int count_in(longint bucket);
    return bucket_count.exists(bucket) ? bucket_count[bucket] : 0;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++)
      beat[32 * i +: 32] = $urandom;
    return beat;
  endfunction

  // NEW BLOCK IN A TREE BUCKET
  function automatic bit create(logic [31:0] addr, logic [23:0] leaf, int level, logic [23:0] bucket_leaf);
    block_t block;
    longint bucket;
    int n;
    bucket = key(level, bucket_leaf);
    n = count_in(bucket);
    if (blocks.exists(addr) || n >= 4)
      return 0;
    block.state = IN_TREE;
    block.leaf = leaf;
    block.data0 = random_beat();
    block.data1 = random_beat();
    block.bucket = bucket;
    block.path = -1;
    block.held_by = -1;
    block.complete_cycle = 0;
    blocks[addr] = block;
    addresses.push_back(addr);
    bucket_addr[bucket][n] = addr;
    bucket_count[bucket] = n + 1;
    return 1;
  endfunction

  // MEMORY ORDER
  function automatic void register_path(int path, logic [23:0] leaf);
    for (int level = 0; level <= 24; level++)
      pending[key(level, leaf)].push_back(path);
  endfunction

  function automatic bit may_read(int path, int level, logic [23:0] leaf);
    longint bucket;
    bucket = key(level, leaf);
    if (!pending.exists(bucket) || pending[bucket].size() == 0)
      return 1;
    return pending[bucket][0] >= path;
  endfunction

  function automatic void release_pending(int path, longint bucket);
    if (!pending.exists(bucket))
      return;
    for (int i = 0; i < pending[bucket].size(); i++) begin
      if (pending[bucket][i] == path) begin
        pending[bucket].delete(i);
        break;
      end
    end
  endfunction

  function automatic void release_path(int path, logic [23:0] leaf);
    for (int level = 0; level <= 24; level++)
      release_pending(path, key(level, leaf));
  endfunction

  // READ ISSUE: the bucket's blocks leave the tree for the path
  function automatic int read(int path, int level, logic [23:0] leaf, output bit [3:0][31:0] addr);
    longint bucket;
    int n;
    bucket = key(level, leaf);
    n = count_in(bucket);
    addr = '0;
    for (int i = 0; i < n; i++) begin
      addr[i] = bucket_addr[bucket][i];
      blocks[addr[i]].state = READ;
      blocks[addr[i]].path = path;
      blocks[addr[i]].bucket = -1;
    end
    bucket_count[bucket] = 0;
    return n;
  endfunction

  // WRITE-BACK OF ONE BUCKET
  function automatic void write(int path, int level, logic [23:0] leaf, bit [3:0][31:0] addr, int n);
    longint bucket;
    int old;
    bucket = key(level, leaf);
    old = count_in(bucket);
    for (int i = 0; i < old; i++) begin
      blocks.delete(bucket_addr[bucket][i]);
      lost_on_overwrite++;
    end
    for (int i = 0; i < n; i++) begin
      bucket_addr[bucket][i] = addr[i];
      blocks[addr[i]].state = IN_TREE;
      blocks[addr[i]].bucket = bucket;
      blocks[addr[i]].path = -1;
      blocks[addr[i]].held_by = -1;
    end
    bucket_count[bucket] = n;
    release_pending(path, bucket);
  endfunction

  // blocks that the front end no longer keeps in a bucket
  function automatic void forget_bucket(longint bucket);
    for (int i = 0; i < count_in(bucket); i++)
      blocks.delete(bucket_addr[bucket][i]);
    bucket_count[bucket] = 0;
  endfunction

  // RESET OR BIST: every block outside the tree is gone
  function automatic void drop_outside_tree();
    logic [31:0] gone[$];
    foreach (blocks[addr])
      if (blocks[addr].state != IN_TREE)
        gone.push_back(addr);
    foreach (gone[i])
      blocks.delete(gone[i]);
    pending.delete();
  endfunction

  function automatic int count_state(int state);
    int n;
    n = 0;
    foreach (blocks[addr])
      if (blocks[addr].state == state)
        n++;
    return n;
  endfunction

  function automatic int stash_count();
    return count_state(FILLING) + count_state(STASHED);
  endfunction

  function automatic void release_held(int path);
    foreach (blocks[addr])
      if (blocks[addr].held_by == path)
        blocks[addr].held_by = -1;
  endfunction

  // RANDOM EXISTING BLOCK IN A GIVEN STATE
  function automatic bit pick(int state, output logic [31:0] addr);
    int size;
    size = addresses.size();
    for (int tries = 0; tries < 64 && size > 0; tries++) begin
      int i;
      i = $urandom_range(size - 1);
      if (state_of(addresses[i]) == state) begin
        addr = addresses[i];
        return 1;
      end
    end
    addr = '0;
    return 0;
  endfunction

  function automatic void stashed_list(ref logic [31:0] list[$]);
    list.delete();
    foreach (blocks[addr])
      if (blocks[addr].state == STASHED)
        list.push_back(addr);
  endfunction

endmodule
