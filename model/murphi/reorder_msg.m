-- Reorder protocol, message level

const
  LANES:  3;
  SEQN:   8;         -- sequence numbers modulo 8
  HALF:   4;         -- a is earlier than b when (b - a) mod SEQN is in 1..HALF-1
  SPAN:   4;         -- every unresolved number lies within SPAN of the next one sent
  DESC:   2;         -- descriptors per lane
  MEMW:   3;         -- memory words per lane
  MAXLEN: 2;         -- packet length in memory words
  CAP:    2;         -- merge credit, reads in flight plus output FIFO

  -- rejected rules, each false in the design; the Makefile flips one at a time
  OLD_STARTUP:       false;   -- the first head to arrive sets E
  ERR_AT_SOP:        false;   -- err is taken when the first word is read
  DISCARD_UNWRITTEN: false;   -- a late head is freed before its words are written
  JUMP_WITH_LATE:    false;   -- a jump is taken while a late head is present
  NARROW_LATE:       false;   -- a head is late only when it is earlier than E

type
  lane_t: 0..LANES-1;
  seq_t:  0..SEQN-1;
  len_t:  1..MAXLEN;
  idx_t:  0..MAXLEN-1;
  nw_t:   0..MAXLEN;
  ptr_t:  0..2*MEMW-1;
  addr_t: 0..MEMW-1;
  dcnt_t: 0..DESC;
  slot_t: 0..DESC-1;
  qcnt_t: 0..CAP;
  qidx_t: 0..CAP-1;
  copy_t: enum { C_NONE, C_WIRE, C_STORED };

  -- ghost record of one sequence number
  num_t: record
    used:     boolean;
    copy:     copy_t;
    len:      len_t;
    slow:     boolean;   -- on a lane that stays quiet past the skew timeout
    trunc:    boolean;   -- closed early by the ingress
    passed:   boolean;   -- E has moved beyond it
    deliv:    boolean;   -- read out by the merge
    odone:    boolean;   -- its eop has left the output FIFO
    skipped:  boolean;   -- counted by a jump
    prestart: boolean;   -- older than the first E
    late:     boolean;   -- discarded as late
    gone:     boolean;   -- lost on the lane or dropped at the ingress
  end;

  tag_t: record
    seq: seq_t;
    idx: idx_t;
  end;

  wire_t: record
    valid: boolean;
    seq:   seq_t;
    len:   len_t;
  end;

  desc_t: record
    seq: seq_t;
    len: len_t;
    err: boolean;
  end;

  rx_t: record
    valid: boolean;
    seq:   seq_t;
    len:   len_t;
    nw:    nw_t;
  end;

  lane_st: record
    wire: wire_t;
    rx:   rx_t;
    fifo: array [slot_t] of desc_t;
    cnt:  dcnt_t;
    mem:  array [addr_t] of tag_t;   -- undefined while free
    wp:   ptr_t;                     -- words written
    ap:   ptr_t;                     -- words allocated
    rp:   ptr_t;                     -- words freed by the merge
  end;

  word_t: record
    tag: tag_t;
    sop: boolean;
    eop: boolean;
    err: boolean;
  end;

  cur_t: record
    valid: boolean;
    lane:  lane_t;
    seq:   seq_t;
    len:   len_t;
    nidx:  idx_t;
    err:   boolean;   -- used only by ERR_AT_SOP
  end;

var
  num:     array [seq_t] of num_t;   -- indexed relative to the next number sent, which is 0
  ln:      array [lane_t] of lane_st;
  started: boolean;
  E:       seq_t;
  cur:     cur_t;
  rdq:     array [qidx_t] of word_t;
  rn:      qcnt_t;
  outq:    array [qidx_t] of word_t;
  on:      qcnt_t;
  olast:   seq_t;        -- last number seen at the output
  oidx:    idx_t;        -- next word expected, undefined between packets

-- modular helpers

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (b + SEQN - a) % SEQN;
end;

function earlier(a: seq_t; b: seq_t): boolean;
begin
  return dist(a, b) >= 1 & dist(a, b) <= HALF - 1;
end;

function pdist(a: ptr_t; b: ptr_t): ptr_t;
begin
  return (b + 2*MEMW - a) % (2*MEMW);
end;

-- the sender may use number S only while no unresolved number is SPAN or more behind it
function span_ok(n: seq_t): boolean;
begin
  return forall d: seq_t do
    (d = 0 | d >= SPAN) -> !num[(n + SEQN - d) % SEQN].used
  end;
end;

function used_count(): 0..SEQN;
var c: 0..SEQN;
begin
  c := 0;
  for n: seq_t do
    if num[n].used then c := c + 1; end;
  end;
  return c;
end;

function has_head(l: lane_t): boolean;
begin
  return ln[l].cnt > 0;
end;

function head_is(l: lane_t; n: seq_t): boolean;
begin
  return ln[l].cnt > 0 & ln[l].fifo[0].seq = n;
end;

function any_head(): boolean;
begin
  return exists l: lane_t do has_head(l) end;
end;

function all_heads(): boolean;
begin
  return forall l: lane_t do has_head(l) end;
end;

-- the skew timeout can only expire while no lane holds a packet within the skew
function timeout_ok(): boolean;
begin
  return forall l: lane_t do !ln[l].wire.valid | num[ln[l].wire.seq].slow end;
end;

-- a head HALF or more away is late, so the ambiguous distance HALF is discarded
function late_head(l: lane_t): boolean;
begin
  return started & has_head(l)
         & (NARROW_LATE -> earlier(ln[l].fifo[0].seq, E))
         & (!NARROW_LATE -> dist(E, ln[l].fifo[0].seq) >= HALF);
end;

-- ghost bookkeeping

procedure clear_num(n: seq_t);
begin
  num[n].used := false;
  num[n].copy := C_NONE;
  undefine num[n].len;
  num[n].slow := false;
  num[n].trunc := false;
  num[n].passed := false;
  num[n].deliv := false;
  num[n].odone := false;
  num[n].skipped := false;
  num[n].prestart := false;
  num[n].late := false;
  num[n].gone := false;
end;

-- release every number whose fate is settled, checking its accounting
procedure tidy();
begin
  for n: seq_t do
    alias x: num[n] do
      if x.used & x.passed & x.copy = C_NONE & (!x.deliv | x.odone) then
        if x.deliv then
          assert !x.skipped & !x.prestart & !x.late & !x.gone "delivered number also counted as lost";
        else
          assert x.skipped != x.prestart "lost number counted twice or not at all";
          assert x.late != x.gone "lost number with no cause";
        end;
        clear_num(n);
      end;
    end;
  end;
end;

procedure pop_head(l: lane_t);
begin
  alias f: ln[l].fifo do
    assert ln[l].cnt > 0 "pop of an empty descriptor FIFO";
    for i: slot_t do
      if i < DESC - 1 then
        f[i] := f[i + 1];
      end;
    end;
    undefine f[DESC - 1];
    ln[l].cnt := ln[l].cnt - 1;
    if ln[l].cnt < DESC then
      for i: slot_t do
        if i >= ln[l].cnt then undefine f[i]; end;
      end;
    end;
  end;
end;

procedure load_cur(l: lane_t);
begin
  cur.valid := true;
  cur.lane := l;
  cur.seq := ln[l].fifo[0].seq;
  cur.len := ln[l].fifo[0].len;
  cur.nidx := 0;
  undefine cur.err;
end;

procedure clear_cur();
begin
  cur.valid := false;
  undefine cur.lane;
  undefine cur.seq;
  undefine cur.len;
  undefine cur.nidx;
  undefine cur.err;
end;

-- canonical form: sequence numbers relative to the next number sent, lane memories
-- rotated so that the free pointer is 0
procedure shift_seq();
var t: num_t;
begin
  t := num[0];
  for n: seq_t do
    if n < SEQN - 1 then num[n] := num[n + 1]; end;
  end;
  num[SEQN - 1] := t;
  for l: lane_t do
    if ln[l].wire.valid then ln[l].wire.seq := (ln[l].wire.seq + SEQN - 1) % SEQN; end;
    if ln[l].rx.valid then ln[l].rx.seq := (ln[l].rx.seq + SEQN - 1) % SEQN; end;
    for i: slot_t do
      if i < ln[l].cnt then ln[l].fifo[i].seq := (ln[l].fifo[i].seq + SEQN - 1) % SEQN; end;
    end;
    for a: addr_t do
      if !isundefined(ln[l].mem[a].seq) then ln[l].mem[a].seq := (ln[l].mem[a].seq + SEQN - 1) % SEQN; end;
    end;
  end;
  if started then E := (E + SEQN - 1) % SEQN; end;
  if cur.valid then cur.seq := (cur.seq + SEQN - 1) % SEQN; end;
  for i: qidx_t do
    if i < rn then rdq[i].tag.seq := (rdq[i].tag.seq + SEQN - 1) % SEQN; end;
    if i < on then outq[i].tag.seq := (outq[i].tag.seq + SEQN - 1) % SEQN; end;
  end;
  if !isundefined(olast) then olast := (olast + SEQN - 1) % SEQN; end;
end;

procedure norm_lane(l: lane_t);
var m: array [addr_t] of tag_t;
begin
  m := ln[l].mem;
  for a: addr_t do
    ln[l].mem[a] := m[(a + ln[l].rp) % MEMW];
  end;
  ln[l].wp := pdist(ln[l].rp, ln[l].wp);
  ln[l].ap := pdist(ln[l].rp, ln[l].ap);
  ln[l].rp := 0;
end;

startstate "reset"
begin
  for n: seq_t do clear_num(n); end;
  for l: lane_t do
    ln[l].wire.valid := false;
    undefine ln[l].wire.seq;
    undefine ln[l].wire.len;
    ln[l].rx.valid := false;
    undefine ln[l].rx.seq;
    undefine ln[l].rx.len;
    undefine ln[l].rx.nw;
    undefine ln[l].fifo;
    ln[l].cnt := 0;
    undefine ln[l].mem;
    ln[l].wp := 0;
    ln[l].ap := 0;
    ln[l].rp := 0;
  end;
  started := false;
  undefine E;
  clear_cur();
  undefine rdq;
  rn := 0;
  undefine outq;
  on := 0;
  undefine olast;
  undefine oidx;
end;

-- sender: consecutive numbers on any lane, some lost

ruleset l: lane_t; k: len_t; t: boolean; s: boolean do
  rule "send"
    span_ok(0) & !ln[l].wire.valid
    & (!s | !(exists n: seq_t do num[n].used & num[n].slow end))
  ==>
  begin
    num[0].used := true;
    num[0].copy := C_WIRE;
    num[0].len := k;
    num[0].slow := s;
    num[0].trunc := t;
    ln[l].wire.valid := true;
    ln[l].wire.seq := 0;
    ln[l].wire.len := k;
    shift_seq();
  end;
end;

-- a loss always leaves room to send the next number
rule "lose"
  span_ok(0) & span_ok(1)
==>
begin
  num[0].used := true;
  num[0].copy := C_NONE;
  num[0].gone := true;
  shift_seq();
end;

-- lane ingress

ruleset l: lane_t do
  rule "header"
    ln[l].wire.valid & !ln[l].rx.valid
  ==>
  var n: seq_t;
      k: len_t;
  begin
    n := ln[l].wire.seq;
    k := ln[l].wire.len;
    if ln[l].cnt < DESC & MEMW - pdist(ln[l].rp, ln[l].ap) >= k then
      ln[l].fifo[ln[l].cnt].seq := n;
      ln[l].fifo[ln[l].cnt].len := k;
      ln[l].fifo[ln[l].cnt].err := false;
      ln[l].cnt := ln[l].cnt + 1;
      ln[l].ap := (ln[l].ap + k) % (2*MEMW);
      ln[l].rx.valid := true;
      ln[l].rx.seq := n;
      ln[l].rx.len := k;
      ln[l].rx.nw := 0;
      num[n].copy := C_STORED;
    else
      num[n].copy := C_NONE;
      num[n].gone := true;
    end;
    ln[l].wire.valid := false;
    undefine ln[l].wire.seq;
    undefine ln[l].wire.len;
    tidy();
  end;

  -- a truncated packet gets its err bit with its last word, the latest point allowed
  rule "write"
    ln[l].rx.valid
  ==>
  var a: addr_t;
  begin
    a := ln[l].wp % MEMW;
    if ln[l].rx.nw + 1 = ln[l].rx.len & num[ln[l].rx.seq].trunc then
      assert ln[l].cnt > 0 & ln[l].fifo[ln[l].cnt - 1].seq = ln[l].rx.seq "err set on a missing descriptor";
      ln[l].fifo[ln[l].cnt - 1].err := true;
    end;
    assert isundefined(ln[l].mem[a].seq) "write to a word that is not free";
    ln[l].mem[a].seq := ln[l].rx.seq;
    ln[l].mem[a].idx := ln[l].rx.nw;
    ln[l].wp := (ln[l].wp + 1) % (2*MEMW);
    ln[l].rx.nw := ln[l].rx.nw + 1;
    if ln[l].rx.nw = ln[l].rx.len then
      ln[l].rx.valid := false;
      undefine ln[l].rx.seq;
      undefine ln[l].rx.len;
      undefine ln[l].rx.nw;
    end;
  end;
end;

-- merge: startup, match, jump, late discard

rule "startup"
  !started & any_head() & (OLD_STARTUP | all_heads() | timeout_ok())
==>
var r: seq_t;
    best: seq_t;
    found: boolean;
begin
  found := false;
  undefine r;
  undefine best;
  for l: lane_t do
    if has_head(l) then
      if !found then
        r := ln[l].fifo[0].seq;
        best := r;
        found := true;
      elsif !OLD_STARTUP & (ln[l].fifo[0].seq + HALF - r) % SEQN < (best + HALF - r) % SEQN then
        best := ln[l].fifo[0].seq;
      end;
    end;
  end;
  started := true;
  E := best;
  for n: seq_t do
    if num[n].used & earlier(n, E) then
      assert num[n].copy != C_STORED "startup passes a stored packet";
      assert !(num[n].copy = C_WIRE & !num[n].slow) "startup passes a packet within the skew";
      num[n].passed := true;
      num[n].prestart := true;
    end;
  end;
  tidy();
end;

rule "match"
  started & !cur.valid & exists l: lane_t do head_is(l, E) end
==>
var done: boolean;
begin
  done := false;
  for l: lane_t do
    if !done & head_is(l, E) then
      load_cur(l);
      done := true;
    end;
  end;
end;

rule "jump"
  started & !cur.valid & !(exists l: lane_t do head_is(l, E) end) & any_head()
  & (JUMP_WITH_LATE | !(exists l: lane_t do late_head(l) end))
  & (all_heads() | timeout_ok())
==>
var best: seq_t;
    found: boolean;
    n: seq_t;
begin
  found := false;
  undefine best;
  for l: lane_t do
    if has_head(l) & !late_head(l) then
      if !found | dist(E, ln[l].fifo[0].seq) < dist(E, best) then
        best := ln[l].fifo[0].seq;
        found := true;
      end;
    end;
  end;
  if found then
    assert dist(E, best) >= 1 & dist(E, best) <= HALF - 1 "jump outside the window";
    n := E;
    while n != best do
      assert num[n].used "jump over an unsent number";
      assert num[n].copy != C_STORED "jump passes a stored packet";
      assert !(num[n].copy = C_WIRE & !num[n].slow) "jump passes a packet within the skew";
      num[n].passed := true;
      num[n].skipped := true;
      n := (n + 1) % SEQN;
    end;
    E := best;
  end;
  tidy();
end;

ruleset l: lane_t do
  rule "discard"
    late_head(l) & !(cur.valid & cur.lane = l)
    & (DISCARD_UNWRITTEN | pdist(ln[l].rp, ln[l].wp) >= ln[l].fifo[0].len)
  ==>
  var n: seq_t;
  begin
    n := ln[l].fifo[0].seq;
    assert num[n].slow "packet within the skew discarded as late";
    for i: len_t do
      if i <= ln[l].fifo[0].len then
        undefine ln[l].mem[ln[l].rp % MEMW];
        ln[l].rp := (ln[l].rp + 1) % (2*MEMW);
      end;
    end;
    pop_head(l);
    num[n].late := true;
    num[n].copy := C_NONE;
    norm_lane(l);
    tidy();
  end;
end;

-- merge: read one word of the current packet, switch packets on its last word

rule "read"
  started & cur.valid & pdist(ln[cur.lane].rp, ln[cur.lane].wp) > 0 & rn + on < CAP
==>
var l: lane_t;
    a: addr_t;
    w: word_t;
    n: seq_t;
    done: boolean;
begin
  l := cur.lane;
  a := ln[l].rp % MEMW;
  assert head_is(l, cur.seq) "current packet is not the lane head";
  assert !num[cur.seq].passed "packet read after E passed it";
  assert !isundefined(ln[l].mem[a].seq) "read of a word not yet written";
  assert ln[l].mem[a].seq = cur.seq & ln[l].mem[a].idx = cur.nidx "read returns the wrong word";
  undefine ln[l].mem[a];
  ln[l].rp := (ln[l].rp + 1) % (2*MEMW);
  w.tag.seq := cur.seq;
  w.tag.idx := cur.nidx;
  w.sop := cur.nidx = 0;
  w.eop := cur.nidx = cur.len - 1;
  if ERR_AT_SOP then
    if cur.nidx = 0 then cur.err := ln[l].fifo[0].err; end;
    w.err := cur.err;
  else
    w.err := ln[l].fifo[0].err;
  end;
  rdq[rn] := w;
  rn := rn + 1;
  if w.eop then
    n := cur.seq;
    pop_head(l);
    num[n].deliv := true;
    num[n].passed := true;
    num[n].copy := C_NONE;
    E := (E + 1) % SEQN;
    clear_cur();
    done := false;
    if head_is(l, E) then
      load_cur(l);
      done := true;
    end;
    for m: lane_t do
      if !done & m != l & head_is(m, E) then
        load_cur(m);
        done := true;
      end;
    end;
  else
    cur.nidx := cur.nidx + 1;
  end;
  norm_lane(l);
  tidy();
end;

rule "response"
  rn > 0
==>
begin
  assert on < CAP "output FIFO overflow";
  outq[on] := rdq[0];
  on := on + 1;
  for i: qidx_t do
    if i < CAP - 1 then rdq[i] := rdq[i + 1]; end;
  end;
  rn := rn - 1;
  for i: qidx_t do
    if i >= rn then undefine rdq[i]; end;
  end;
end;

-- egress: any stall pattern; checks order, data and err

rule "egress"
  on > 0
==>
var w: word_t;
    n: seq_t;
begin
  w := outq[0];
  n := w.tag.seq;
  assert num[n].used & !num[n].odone "word of a packet that was not read";
  if w.sop then
    assert isundefined(oidx) "sop inside a packet";
    assert w.tag.idx = 0 "sop on a later word";
    if !isundefined(olast) then
      assert n != olast "packet delivered twice";
      for d: seq_t do
        if d >= 1 & d < dist(olast, n) then
          assert !(num[(olast + d) % SEQN].used & !num[(olast + d) % SEQN].passed) "delivered out of order";
        end;
      end;
    end;
    olast := n;
  else
    assert !isundefined(oidx) & n = olast & w.tag.idx = oidx "word lost or repeated";
  end;
  assert w.eop = (w.tag.idx = num[n].len - 1) "eop on the wrong word";
  if w.eop then
    assert w.err = num[n].trunc "err flag wrong at eop";
    num[n].odone := true;
    undefine oidx;
  else
    oidx := w.tag.idx + 1;
  end;
  for i: qidx_t do
    if i < CAP - 1 then outq[i] := outq[i + 1]; end;
  end;
  on := on - 1;
  for i: qidx_t do
    if i >= on then undefine outq[i]; end;
  end;
  tidy();
end;

invariant "a head is late exactly when E has passed it"
  started -> forall l: lane_t do
    has_head(l) -> (late_head(l) = num[ln[l].fifo[0].seq].passed)
  end;

invariant "memory pointers consistent"
  forall l: lane_t do
    pdist(ln[l].rp, ln[l].wp) <= pdist(ln[l].rp, ln[l].ap) & pdist(ln[l].rp, ln[l].ap) <= MEMW
  end;
