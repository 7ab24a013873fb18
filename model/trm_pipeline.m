-- ============================================================================
-- trm_pipeline.m
-- One partition's arbiter and read-merge-write pipeline, per cycle
-- ============================================================================

-- Nibbles and words do not interact, so the data of one nibble of one word
-- (word 0, bank 0 address 0) is kept. Word 1 shares its bank at another
-- address and word 2 is in the other bank; requests to them only take slots
-- and banks. Codes are 1 and 2 under epochs 1 and 2 with a trail length of 0,
-- so a code is live only in its own epoch. The intensity table has one bit
-- per index.

const
  VARIANT     : 0;

  -- data-free requests and wait counters for the wait bounds; under WAITS
  -- each counter can be left out on its own
  DATA        : true;
  WAITS       : true;
  STAMP_WAITS : true;
  MAINT_WAITS : true;
  READ_WAITS  : true;

  STAMP_DEPTH : 2;
  MAINT_DEPTH : 2;
  READ_DEPTH  : 2;

  -- cycles between two maintenance or readout requests from the top, to
  -- the partition and to one bank
  PACED       : true;
  GAP         : 2;
  BANK_GAP    : 4;
  STAMP_BOUND : 9;
  MAINT_BOUND : 3;
  READ_BOUND  : 2;
  WAIT_MAX    : 15;

  -- pacing of the RTL: readout requests paced on their own, maintenance at
  -- its own gaps (1 is unpaced), and the edges a readout entry may wait
  -- beyond its earliest grant
  READ_ALONE     : false;
  ROW_EDGE       : true;
  STAMPS         : true;
  TABLES         : true;
  MAINT_GAP      : 1;
  MAINT_BANK_GAP : 1;
  READ_DELAY     : 2;

  -- readout entry ages under READ_ALONE (off in the head wait runs, which
  -- check the wait counters of WAITS instead), and whether table writes
  -- carry one (the testbench measures readout words alone)
  READ_AGES      : true;
  TABLE_AGES     : true;

  -- clears come only in a commit sequence, so never beside a queued stamp,
  -- and are not paced; the sweep's expires keep MAINT_GAP and MAINT_BANK_GAP
  COMMIT_CLEARS  : false;

  -- release 1.1 arbiter: a stamp head that was not granted at the last edge
  -- goes ahead of readout and maintenance whenever it is eligible itself
  -- (stamp_turn = stamp_waited && stamp_eligible)
  STAMP_TURN     : false;

  -- readout entries under the top's issue logic (READ_ALONE only): a
  -- readout queue grant keeps its credit from the entries of the next
  -- CREDIT_HOLD edges and a word its reorder slot from those of the next
  -- SLOT_HOLD (the west credit loop, and the slot loop with a pop as soon
  -- as the response arrives), and a table write takes an issue cycle from
  -- the words of a row
  READ_ISSUE     : false;
  READ_SLOTS     : 4;
  CREDIT_HOLD    : 2;
  SLOT_HOLD      : 9;

  -- under READ_ISSUE, readout words of a row alternate between the two
  -- banks
  READ_ALTERNATE : false;

  -- the first two words of a frame in this partition (the frame's first and
  -- third), the second sent as soon as the issue logic lets it, and the edges
  -- allowed from the second to the third FIFO write
  FRAME_START    : false;
  THIRD_GAP      : 7;

  V_DESIGN     : 0;
  V_NO_FORWARD : 1;
  V_NO_SLOT    : 2;
  V_TABLE_EARLY: 3;
  V_PART_GAP   : 4;

type
  word_t  : 0..2;
  nib_v   : 0..2;
  code_t  : 1..2;
  index_t : 0..1;
  kind_t  : enum { K_STAMP, K_CLEAR, K_EXPIRE, K_READ, K_TABLE };
  grant_t : enum { G_NONE, G_TABLE, G_WORD };

  request : record
    kind  : kind_t;
    word  : word_t;
    hit   : boolean;
    code  : code_t;
    index : index_t;
    value : boolean;
  end;

  slot : record
    valid  : boolean;
    req    : request;
    expect : nib_v;
    resp   : boolean;
    data   : nib_v;
  end;

  forward : record
    valid : boolean;
    word  : word_t;
    data  : nib_v;
  end;

var
  -- queues
  sq      : array [0..STAMP_DEPTH-1] of request;
  sn      : 0..STAMP_DEPTH;
  mq      : array [0..MAINT_DEPTH-1] of request;
  mn      : 0..MAINT_DEPTH;
  rq      : array [0..READ_DEPTH-1] of request;
  rn      : 0..READ_DEPTH;

  -- pipeline: grant register, read stage, read data register stage
  g       : slot;
  s1      : slot;
  s2      : slot;
  last    : forward;

  -- macro and table contents of the tracked nibble
  mem     : nib_v;
  table   : array [index_t] of boolean;

  -- grant-order reference
  ref_mem   : nib_v;
  ref_table : array [index_t] of boolean;

  -- top pacing and waiting heads
  gap       : 0..GAP;
  bank_gap  : array [0..1] of 0..BANK_GAP;
  s_wait    : 0..WAIT_MAX;
  m_wait    : 0..WAIT_MAX;
  r_wait    : 0..WAIT_MAX;

  -- pacing and readout ages under READ_ALONE
  table_gap      : 0..GAP;
  maint_gap      : 0..MAINT_GAP;
  maint_bank_gap : array [0..1] of 0..MAINT_BANK_GAP;
  edge_used      : boolean;
  r_age          : array [0..READ_DEPTH-1] of 0..WAIT_MAX;

  -- release 1.1: the stamp head was valid and not granted at the last edge
  stamp_waited   : boolean;

  -- readout grants of the last SLOT_HOLD edges, newest first
  read_grants    : array [1..SLOT_HOLD] of grant_t;

  -- bank of the next readout word (2 for either)
  read_bank_next : 0..2;

  -- frame start: words sent, and edges since the first was granted
  words_sent     : 0..2;
  first_granted  : boolean;
  first_since    : 0..WAIT_MAX;

-- ============================================================================
-- Tables
-- ============================================================================

function bank_of(w: word_t): 0..1;
begin
  if w = 2 then
    return 1;
  else
    return 0;
  endif;
end;

function accesses_bank(r: request): boolean;
begin
  return r.kind != K_TABLE;
end;

function expired(v: nib_v; e: code_t): boolean;
begin
  return v != 0 & v != e;
end;

function index_of(v: nib_v; e: code_t): index_t;
begin
  if v = 0 | expired(v, e) then
    return 0;
  else
    return 1;
  endif;
end;

-- merge of the tracked nibble
function merge(r: request; old: nib_v): nib_v;
begin
  if r.word != 0 then
    return old;
  endif;
  switch r.kind
  case K_STAMP:
    if r.hit then
      return r.code;
    endif;
    return old;
  case K_CLEAR:
    if r.hit then
      return 0;
    endif;
    return old;
  case K_EXPIRE, K_READ:
    if expired(old, r.code) then
      return 0;
    endif;
    return old;
  else
    return old;
  endswitch;
end;

function eligible(r: request): boolean;
begin
  if !accesses_bank(r) | VARIANT = V_NO_SLOT then
    return true;
  endif;
  if s1.valid then
    if accesses_bank(s1.req) & bank_of(s1.req.word) = bank_of(r.word) then
      return false;
    endif;
  endif;
  return true;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  undefine sq;
  undefine mq;
  undefine rq;
  sn := 0;
  mn := 0;
  rn := 0;
  undefine g;
  undefine s1;
  undefine s2;
  undefine last;
  g.valid := false;
  s1.valid := false;
  s2.valid := false;
  last.valid := false;
  mem := 0;
  ref_mem := 0;
  for i: index_t do
    table[i] := false;
    ref_table[i] := false;
  endfor;
  gap := 0;
  for b: 0..1 do
    bank_gap[b] := 0;
  endfor;
  s_wait := 0;
  m_wait := 0;
  r_wait := 0;
  table_gap := 0;
  maint_gap := 0;
  for b: 0..1 do
    maint_bank_gap[b] := 0;
  endfor;
  edge_used := false;
  stamp_waited := false;
  for i: 0..READ_DEPTH-1 do
    r_age[i] := 0;
  endfor;
  for i: 1..SLOT_HOLD do
    read_grants[i] := G_NONE;
  endfor;
  read_bank_next := 2;
  words_sent := 0;
  first_granted := false;
  first_since := 0;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- The top's requests for this edge are chosen by the ruleset: 0 is none,
-- stamps 1 to 5, maintenance 1 to 8, readout 1 to 8.

function new_stamp(c: 1..5): request;
var r: request;
begin
  undefine r;
  r.kind := K_STAMP;
  r.hit := false;
  switch c
  case 1: r.word := 0; r.hit := true; r.code := 1;
  case 2: r.word := 0; r.hit := true; r.code := 2;
  case 3: r.word := 0;
  case 4: r.word := 1;
  case 5: r.word := 2;
  endswitch;
  return r;
end;

function new_maint(c: 1..8): request;
var r: request;
begin
  undefine r;
  r.hit := false;
  switch c
  case 1: r.kind := K_CLEAR; r.word := 0; r.hit := true;
  case 2: r.kind := K_CLEAR; r.word := 0;
  case 3: r.kind := K_CLEAR; r.word := 1;
  case 4: r.kind := K_CLEAR; r.word := 2;
  case 5: r.kind := K_EXPIRE; r.word := 0; r.code := 1;
  case 6: r.kind := K_EXPIRE; r.word := 0; r.code := 2;
  case 7: r.kind := K_EXPIRE; r.word := 1; r.code := 1;
  case 8: r.kind := K_EXPIRE; r.word := 2; r.code := 1;
  endswitch;
  return r;
end;

function new_read(c: 1..8): request;
var r: request;
begin
  undefine r;
  switch c
  case 1: r.kind := K_READ; r.word := 0; r.code := 1;
  case 2: r.kind := K_READ; r.word := 0; r.code := 2;
  case 3: r.kind := K_READ; r.word := 1; r.code := 1;
  case 4: r.kind := K_READ; r.word := 2; r.code := 1;
  case 5: r.kind := K_TABLE; r.index := 0; r.value := false;
  case 6: r.kind := K_TABLE; r.index := 0; r.value := true;
  case 7: r.kind := K_TABLE; r.index := 1; r.value := false;
  case 8: r.kind := K_TABLE; r.index := 1; r.value := true;
  endswitch;
  return r;
end;

function maint_bank(c: 1..8): 0..1;
var r: request;
begin
  r := new_maint(c);
  return bank_of(r.word);
end;

function read_bank(c: 1..4): 0..1;
var r: request;
begin
  r := new_read(c);
  return bank_of(r.word);
end;

function data_free(cs: 0..5; cm: 0..8; cr: 0..8): boolean;
begin
  return (cs = 0 | cs >= 3) & (cm = 0 | (cm >= 2 & cm <= 4) | (COMMIT_CLEARS & cm >= 7))
         & (cr = 0 | cr = 1 | cr = 3 | cr = 4 | cr = 6);
end;

-- A readout word goes to a partition at most once in two cycles, and the
-- words of a row alternate between two banks. After an oy commit the first
-- word of the next row can follow the last word of a row into the same
-- partition a cycle later, to the same word or to a bank of another row,
-- so one such request per path (ROW_EDGE) ignores the readout gaps.
function in_row(b: 0..1): boolean;
begin
  return gap = 0 & bank_gap[b] = 0
         & (!READ_ALTERNATE | read_bank_next = 2 | read_bank_next = b);
end;

function read_paced(cr: 1..8): boolean;
begin
  if cr >= 5 then
    return table_gap = 0;
  endif;
  if FRAME_START & words_sent = 2 then
    return false;
  endif;
  return in_row(read_bank(cr)) | (ROW_EDGE & !edge_used);
end;

function commit_clear(cm: 0..8): boolean;
begin
  return COMMIT_CLEARS & cm >= 1 & cm <= 4;
end;

function clear_queued(): boolean;
begin
  for i: 0..MAINT_DEPTH-1 do
    if i < mn then
      if mq[i].kind = K_CLEAR then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- A commit sequence sends its clears once every stamp has been granted, and
-- the router resumes only when they have all been granted.
function commit_ok(cs: 0..5; cm: 0..8): boolean;
begin
  if !COMMIT_CLEARS then
    return true;
  endif;
  if commit_clear(cm) & (sn > 0 | cs != 0) then
    return false;
  endif;
  return cs = 0 | !clear_queued();
end;

function words_queued(): boolean;
begin
  for i: 0..READ_DEPTH-1 do
    if i < rn then
      if rq[i].kind = K_READ then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function words_held(): boolean;
begin
  if words_queued() then
    return true;
  endif;
  for i: 1..SLOT_HOLD do
    if read_grants[i] = G_WORD then
      return true;
    endif;
  endfor;
  return false;
end;

-- The top holds one credit per readout queue entry and READ_SLOTS reorder
-- slots. Queued entries and recent grants whose credit or slot has not come
-- back leave no room for another entry.
function issue_room(cr: 1..8): boolean;
var
  credits : 0..READ_DEPTH+SLOT_HOLD;
  slots   : 0..READ_DEPTH+SLOT_HOLD;
begin
  credits := rn;
  slots := 0;
  for i: 0..READ_DEPTH-1 do
    if i < rn then
      if rq[i].kind = K_READ then
        slots := slots + 1;
      endif;
    endif;
  endfor;
  for i: 1..SLOT_HOLD do
    if i <= CREDIT_HOLD & read_grants[i] != G_NONE then
      credits := credits + 1;
    endif;
    if read_grants[i] = G_WORD then
      slots := slots + 1;
    endif;
  endfor;
  return credits < READ_DEPTH & (cr >= 5 | slots < READ_SLOTS);
end;

-- The sequencer sends a frame's third word right after its second unless a
-- table write or a credit comes first. Word 1 lies in bank 0 and word 2 in
-- bank 1.
function third_due(): boolean;
var cr: 3..4;
begin
  if !FRAME_START | words_sent != 1 then
    return false;
  endif;
  if read_bank_next = 1 then
    cr := 4;
  else
    cr := 3;
  endif;
  return in_row(read_bank(cr)) & issue_room(cr);
end;

-- Only the bank of a request counts here, so word 0 is left out.
function alone_ok(cs: 0..5; cm: 0..8; cr: 0..8): boolean;
begin
  return cs != 3 & cm != 2 & cr != 1
         & (cs = 0 | STAMPS) & (cr < 5 | TABLES)
         & (cm = 0 | commit_clear(cm) | (maint_gap = 0 & maint_bank_gap[maint_bank(cm)] = 0))
         & commit_ok(cs, cm)
         & (cr = 0 | read_paced(cr));
end;

ruleset cs: 0..5; cm: 0..8; cr: 0..8 do
rule "clock edge"
  (DATA | data_free(cs, cm, cr)) &
  (!READ_ALONE | alone_ok(cs, cm, cr)) &
  (cs = 0 | sn < STAMP_DEPTH)
  & (cm = 0 | mn < MAINT_DEPTH)
  & (cr = 0 | rn < READ_DEPTH)
  & (cr = 0 | !READ_ISSUE | issue_room(cr))
  & (cr != 0 | !third_due())
  & (!PACED | (cm = 0 & cr = 0) | (gap = 0 & (cm = 0 | cr = 0)))
  & (cm = 0 | !PACED | VARIANT = V_PART_GAP | bank_gap[maint_bank(cm)] = 0)
  & (cr = 0 | !PACED | VARIANT = V_PART_GAP | cr >= 5 | bank_gap[read_bank(cr)] = 0)
==>
var
  old     : nib_v;
  merged  : nib_v;
  grant   : slot;
  r_elig  : boolean;
  m_elig  : boolean;
  s_elig  : boolean;
  new_s1  : slot;
  new_s2  : slot;
  new_last: forward;
  before  : nib_v;
  had_s   : boolean;
  had_m   : boolean;
  had_r   : boolean;
  row_edge: boolean;
  table_held: boolean;
begin
  before := mem;
  had_s := sn > 0;
  had_m := mn > 0;
  had_r := rn > 0;

  -- merge cycle of s2, write at this edge
  undefine new_last;
  new_last.valid := false;
  if s2.valid then
    if accesses_bank(s2.req) then
      old := s2.data;
      if VARIANT != V_NO_FORWARD & last.valid then
        if last.word = s2.req.word then
          old := last.data;
        endif;
      endif;
      merged := merge(s2.req, old);
      if s2.req.word = 0 then
        assert merged = s2.expect "merge misses an earlier grant to its word";
      endif;
      if s2.req.kind = K_READ & s2.req.word = 0 then
        assert table[index_of(old, s2.req.code)] = s2.resp "response differs from grant order";
      endif;

      -- ownership: the bank written now is not the bank read now
      if g.valid then
        if accesses_bank(g.req) then
          assert bank_of(g.req.word) != bank_of(s2.req.word) "bank read and written at one edge";
        endif;
      endif;

      if s2.req.word = 0 then
        mem := merged;
      endif;
      new_last.valid := true;
      new_last.word := s2.req.word;
      new_last.data := merged;
    elsif VARIANT != V_TABLE_EARLY then
      table[s2.req.index] := s2.req.value;
    endif;
  endif;
  if VARIANT = V_TABLE_EARLY & g.valid then
    if g.req.kind = K_TABLE then
      table[g.req.index] := g.req.value;
    endif;
  endif;

  -- read data register and macro read
  new_s2 := s1;
  new_s1 := g;
  if new_s1.valid then
    if accesses_bank(new_s1.req) then
      if new_s1.req.word = 0 then
        new_s1.data := before;
      else
        new_s1.data := 0;
      endif;
    endif;
  endif;

  -- arbiter: readout, then maintenance, then stamp; under STAMP_TURN an
  -- eligible stamp head passed over at the last edge goes first
  undefine grant;
  grant.valid := false;
  r_elig := rn > 0;
  if r_elig then
    r_elig := eligible(rq[0]);
  endif;
  m_elig := mn > 0;
  if m_elig then
    m_elig := eligible(mq[0]);
  endif;
  s_elig := sn > 0;
  if s_elig then
    s_elig := eligible(sq[0]);
  endif;
  if STAMP_TURN & stamp_waited & s_elig then
    r_elig := false;
    m_elig := false;
  endif;

  if r_elig then
    grant.valid := true;
    grant.req := rq[0];
    for i: 0..READ_DEPTH-1 do
      if i < READ_DEPTH-1 then
        rq[i] := rq[i+1];
        r_age[i] := r_age[i+1];
      endif;
    endfor;
    undefine rq[READ_DEPTH-1];
    r_age[READ_DEPTH-1] := 0;
    rn := rn - 1;
  elsif m_elig then
    grant.valid := true;
    grant.req := mq[0];
    for i: 0..MAINT_DEPTH-1 do
      if i < MAINT_DEPTH-1 then
        mq[i] := mq[i+1];
      endif;
    endfor;
    undefine mq[MAINT_DEPTH-1];
    mn := mn - 1;
  elsif s_elig then
    grant.valid := true;
    grant.req := sq[0];
    for i: 0..STAMP_DEPTH-1 do
      if i < STAMP_DEPTH-1 then
        sq[i] := sq[i+1];
      endif;
    endfor;
    undefine sq[STAMP_DEPTH-1];
    sn := sn - 1;
  endif;

  -- stamp_waited <= stamp_valid && !stamp_pop
  stamp_waited := STAMP_TURN & had_s & !(grant.valid & grant.req.kind = K_STAMP);

  -- frame start margin, counted from the first word's grant
  if FRAME_START then
    if grant.valid & grant.req.kind = K_READ & !first_granted then
      first_granted := true;
      first_since := 0;
    elsif first_granted & (words_sent < 2 | words_queued()) then
      if first_since < WAIT_MAX then
        first_since := first_since + 1;
      endif;
    else
      first_since := 0;
    endif;
  endif;

  -- credits and slots held by readout grants
  if READ_ISSUE then
    for i: 1..SLOT_HOLD do
      if i < SLOT_HOLD then
        read_grants[SLOT_HOLD-i+1] := read_grants[SLOT_HOLD-i];
      endif;
    endfor;
    -- A table write holds no slot, so it is dropped once its credit is back.
    if CREDIT_HOLD < SLOT_HOLD then
      if read_grants[CREDIT_HOLD+1] = G_TABLE then
        read_grants[CREDIT_HOLD+1] := G_NONE;
      endif;
    endif;
    read_grants[1] := G_NONE;
    if grant.valid then
      if grant.req.kind = K_TABLE then
        read_grants[1] := G_TABLE;
      elsif grant.req.kind = K_READ then
        read_grants[1] := G_WORD;
      endif;
    endif;
  endif;

  -- waiting heads, counted in edges without a grant
  if WAITS & STAMP_WAITS & had_s & !(grant.valid & grant.req.kind = K_STAMP) then
    if s_wait < WAIT_MAX then
      s_wait := s_wait + 1;
    endif;
  else
    s_wait := 0;
  endif;
  if WAITS & MAINT_WAITS & had_m & !(grant.valid & (grant.req.kind = K_CLEAR | grant.req.kind = K_EXPIRE)) then
    if m_wait < WAIT_MAX then
      m_wait := m_wait + 1;
    endif;
  else
    m_wait := 0;
  endif;
  if WAITS & READ_WAITS & had_r & !(grant.valid & (grant.req.kind = K_READ | grant.req.kind = K_TABLE)) then
    if r_wait < WAIT_MAX then
      r_wait := r_wait + 1;
    endif;
  else
    r_wait := 0;
  endif;

  -- edges waited by every readout entry left in its queue
  if READ_ALONE & READ_AGES then
    for i: 0..READ_DEPTH-1 do
      if i < rn & r_age[i] < WAIT_MAX then
        if TABLE_AGES | rq[i].kind = K_READ then
          r_age[i] := r_age[i] + 1;
        endif;
      endif;
    endfor;
  endif;

  -- grant-order reference
  if grant.valid then
    if grant.req.kind = K_TABLE then
      ref_table[grant.req.index] := grant.req.value;
    else
      if grant.req.kind = K_READ & grant.req.word = 0 then
        grant.resp := ref_table[index_of(ref_mem, grant.req.code)];
      endif;
      if grant.req.word = 0 then
        grant.expect := merge(grant.req, ref_mem);
        ref_mem := grant.expect;
      endif;
    endif;
  endif;

  -- requests from the top enter the queues
  if cs != 0 then
    sq[sn] := new_stamp(cs);
    sn := sn + 1;
  endif;
  if cm != 0 then
    mq[mn] := new_maint(cm);
    mn := mn + 1;
  endif;
  if cr != 0 then
    rq[rn] := new_read(cr);
    rn := rn + 1;
  endif;
  if READ_ALONE then
    row_edge := false;
    if cr >= 1 & cr <= 4 then
      row_edge := !in_row(read_bank(cr));
    endif;
    -- A table write delays every later word of the row by one issue cycle,
    -- so under READ_ISSUE the word gaps stand still at its edge.
    table_held := READ_ISSUE & cr >= 5;
    if gap > 0 & !table_held then
      gap := gap - 1;
    endif;
    if table_gap > 0 then
      table_gap := table_gap - 1;
    endif;
    if maint_gap > 0 then
      maint_gap := maint_gap - 1;
    endif;
    for b: 0..1 do
      if bank_gap[b] > 0 & !table_held then
        bank_gap[b] := bank_gap[b] - 1;
      endif;
      if maint_bank_gap[b] > 0 then
        maint_bank_gap[b] := maint_bank_gap[b] - 1;
      endif;
    endfor;
    if cm != 0 & !commit_clear(cm) then
      maint_gap := MAINT_GAP - 1;
      maint_bank_gap[maint_bank(cm)] := MAINT_BANK_GAP - 1;
    endif;
    if cr >= 5 then
      table_gap := GAP - 1;
    elsif cr != 0 then
      -- A row edge word starts the bank gaps of a new row.
      if row_edge then
        edge_used := true;
        for b: 0..1 do
          bank_gap[b] := 0;
        endfor;
      endif;
      gap := GAP - 1;
      bank_gap[read_bank(cr)] := BANK_GAP - 1;
      if READ_ALTERNATE then
        read_bank_next := 1 - read_bank(cr);
      endif;
      if FRAME_START then
        words_sent := words_sent + 1;
      endif;
    endif;

    -- A row ends long before the next row of its partition pair starts, so
    -- a partition that holds no readout word or slot may start either bank.
    if READ_ALTERNATE & !words_held() then
      read_bank_next := 2;
    endif;
  else
    if cm != 0 | cr != 0 then
      gap := GAP - 1;
    elsif gap > 0 then
      gap := gap - 1;
    endif;
    for b: 0..1 do
      if bank_gap[b] > 0 then
        bank_gap[b] := bank_gap[b] - 1;
      endif;
    endfor;
    if cm != 0 then
      bank_gap[maint_bank(cm)] := BANK_GAP - 1;
    endif;
    if cr != 0 & cr < 5 then
      bank_gap[read_bank(cr)] := BANK_GAP - 1;
    endif;
  endif;

  g := grant;
  s1 := new_s1;
  s2 := new_s2;
  last := new_last;
end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "macro holds the grant-order value when the pipeline is empty"
  (!g.valid & !s1.valid & !s2.valid) -> (mem = ref_mem & table = ref_table);

invariant "stamp head granted within its bound"
  s_wait <= STAMP_BOUND;

invariant "maintenance head granted within its bound"
  m_wait <= MAINT_BOUND;

invariant "readout head granted within its bound"
  r_wait <= READ_BOUND;

invariant "third word of a frame within the frame start margin"
  (FRAME_START & words_sent = 2 & first_granted & words_queued()) -> first_since <= THIRD_GAP;

invariant "readout request granted within its delay bound"
  forall i: 0..READ_DEPTH-1 do
    r_age[i] <= READ_DELAY
  endforall;
