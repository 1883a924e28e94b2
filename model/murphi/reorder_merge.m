-- Reorder merge pipeline, cycle by cycle

const
  LANES:  3;
  SEQN:   8;         -- sequence numbers modulo 8
  HALF:   4;         -- a head HALF or more behind E is late
  SPAN:   3;         -- every unresolved number lies within SPAN of the next one sent
  DESC:   3;         -- descriptors per lane: head, next and one stored entry
  MEMW:   3;         -- memory words per lane
  MAXLEN: 2;         -- packet length in memory words
  LAT:    4;         -- issue to output FIFO write: read address register plus 3-cycle read
  OUTN:   6;         -- output FIFO entries, also the read credit
  TMO:    2;         -- skew timeout in cycles
  STALLS: true;      -- out_ready may drop; false holds it high

  -- rejected rules, each false in the design; the Makefile flips one at a time
  NO_POP_MASK:  false;   -- late discard not masked in the cycle after a pop
  NO_STABLE:    false;   -- jump taken on a view that changed in the last cycle
  SMALL_FIFO:   false;   -- five output entries
  ERR_AT_SOP:   false;   -- err taken with the first word

type
  lane_t:  0..LANES-1;
  lsel_t:  0..LANES;           -- LANES means none
  seq_t:   0..SEQN-1;
  len_t:   1..MAXLEN;
  idx_t:   0..MAXLEN-1;
  nw_t:    0..MAXLEN;
  wptr_t:  0..MEMW;            -- words written or allocated past the free pointer
  addr_t:  0..MEMW-1;
  dcnt_t:  0..DESC;
  slot_t:  0..DESC-1;
  ocnt_t:  0..OUTN;
  oidx_t:  0..OUTN-1;
  stage_t: 1..LAT;
  tmo_t:   0..TMO;
  ev_t:    0..8;               -- sender event, see rule "clock"
  copy_t:  enum { C_NONE, C_HELD, C_STORED };

  num_t: record
    used:     boolean;
    copy:     copy_t;
    len:      len_t;
    trunc:    boolean;
    passed:   boolean;
    deliv:    boolean;
    skipped:  boolean;
    prestart: boolean;
    late:     boolean;
    gone:     boolean;
  end;

  tag_t: record
    seq: seq_t;
    idx: idx_t;
  end;

  desc_t: record
    seq: seq_t;
    len: len_t;
    err: boolean;
    nw:  nw_t;          -- words written so far
  end;

  lane_st: record
    fifo: array [slot_t] of desc_t;
    cnt:  dcnt_t;
    mem:  array [addr_t] of tag_t;
    wp:   wptr_t;       -- written words past the merge's read pointer
    ap:   wptr_t;       -- allocated words past the merge's read pointer
  end;

  held_t: record
    valid: boolean;
    lane:  lane_t;
    seq:   seq_t;
    len:   len_t;
  end;

  cur_t: record
    valid: boolean;
    lane:  lane_t;
    seq:   seq_t;        -- the lane head, kept for the checks
    len:   len_t;
    nidx:  idx_t;
    err:   boolean;      -- used only by ERR_AT_SOP
  end;

var
  num:      array [seq_t] of num_t;    -- relative to the next number sent, which is 0
  held:     held_t;
  ln:       array [lane_t] of lane_st;

  -- merge registers
  started:  boolean;
  E:        seq_t;
  cur:      cur_t;
  cnt:      ocnt_t;
  pipe:     array [stage_t] of boolean;   -- reads in flight
  qn:       ocnt_t;                       -- output FIFO entries
  hv_q:     array [lane_t] of boolean;
  seq_q:    array [lane_t] of seq_t;
  late_q:   array [lane_t] of boolean;
  wrt_q:    array [lane_t] of boolean;
  popped_q: array [lane_t] of boolean;
  echg_q:   boolean;
  tmo_cnt:  tmo_t;
  tmo_q:    boolean;

  -- order checker at read issue; the pipeline and FIFO keep order, overflow is checked
  olast:    seq_t;
  rdy_q:    boolean;

  -- derived from num after every step, to keep the rule guards cheap
  can_send: boolean;
  can_lose: boolean;

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (b + SEQN - a) % SEQN;
end;

function span_ok(n: seq_t): boolean;
begin
  return forall d: seq_t do
    (d = 0 | d >= SPAN) -> !num[(n + SEQN - d) % SEQN].used
  end;
end;

function has_head(l: lane_t): boolean;
begin
  return ln[l].cnt > 0;
end;

function head_seq(l: lane_t): seq_t;
begin
  return ln[l].fifo[0].seq;
end;

procedure clear_num(n: seq_t);
begin
  num[n].used := false;
  num[n].copy := C_NONE;
  undefine num[n].len;
  num[n].trunc := false;
  num[n].passed := false;
  num[n].deliv := false;
  num[n].skipped := false;
  num[n].prestart := false;
  num[n].late := false;
  num[n].gone := false;
end;

procedure tidy();
begin
  for n: seq_t do
    alias x: num[n] do
      if x.used & x.passed & x.copy = C_NONE then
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
  assert ln[l].cnt > 0 "pop of an empty descriptor FIFO";
  for i: slot_t do
    if i < DESC - 1 then ln[l].fifo[i] := ln[l].fifo[i + 1]; end;
  end;
  ln[l].cnt := ln[l].cnt - 1;
  for i: slot_t do
    if i >= ln[l].cnt then undefine ln[l].fifo[i]; end;
  end;
end;

-- free w words at the lane's read pointer and keep the pointer at 0
procedure free_words(l: lane_t; w: wptr_t);
var m: array [addr_t] of tag_t;
begin
  assert w <= ln[l].wp "read pointer passes the write pointer";
  m := ln[l].mem;
  for a: addr_t do
    ln[l].mem[a] := m[(a + w) % MEMW];
  end;
  for a: addr_t do
    if a >= ln[l].wp - w then undefine ln[l].mem[a]; end;
  end;
  ln[l].wp := ln[l].wp - w;
  ln[l].ap := ln[l].ap - w;
end;

-- a new number enters lane l, or is dropped there for want of space
procedure arrive(l: lane_t; n: seq_t; k: len_t);
begin
  if ln[l].cnt < DESC & MEMW - ln[l].ap >= k then
    ln[l].fifo[ln[l].cnt].seq := n;
    ln[l].fifo[ln[l].cnt].len := k;
    ln[l].fifo[ln[l].cnt].err := false;
    ln[l].fifo[ln[l].cnt].nw := 0;
    ln[l].cnt := ln[l].cnt + 1;
    ln[l].ap := ln[l].ap + k;
    num[n].copy := C_STORED;
  else
    num[n].copy := C_NONE;
    num[n].gone := true;
  end;
end;

-- write the next word of the oldest packet that is not complete
procedure write_word(l: lane_t);
var done: boolean;
begin
  done := false;
  for i: slot_t do
    if !done & i < ln[l].cnt then
      alias d: ln[l].fifo[i] do
        if d.nw < d.len then
          ln[l].mem[ln[l].wp].seq := d.seq;
          ln[l].mem[ln[l].wp].idx := d.nw;
          ln[l].wp := ln[l].wp + 1;
          d.nw := d.nw + 1;
          if d.nw = d.len & num[d.seq].trunc then
            d.err := true;
          end;
          done := true;
        end;
      end;
    end;
  end;
end;

-- renumber so that the next number sent is 0
procedure shift_seq();
var t: num_t;
begin
  t := num[0];
  for n: seq_t do
    if n < SEQN - 1 then num[n] := num[n + 1]; end;
  end;
  num[SEQN - 1] := t;
  if held.valid then held.seq := (held.seq + SEQN - 1) % SEQN; end;
  for l: lane_t do
    for i: slot_t do
      if i < ln[l].cnt then ln[l].fifo[i].seq := (ln[l].fifo[i].seq + SEQN - 1) % SEQN; end;
    end;
    for a: addr_t do
      if a < ln[l].wp then ln[l].mem[a].seq := (ln[l].mem[a].seq + SEQN - 1) % SEQN; end;
    end;
    if hv_q[l] then seq_q[l] := (seq_q[l] + SEQN - 1) % SEQN; end;
  end;
  if started then E := (E + SEQN - 1) % SEQN; end;
  if cur.valid then cur.seq := (cur.seq + SEQN - 1) % SEQN; end;
  if !isundefined(olast) then olast := (olast + SEQN - 1) % SEQN; end;
end;

startstate "reset"
begin
  for n: seq_t do clear_num(n); end;
  held.valid := false;
  undefine held.lane;
  undefine held.seq;
  undefine held.len;
  for l: lane_t do
    undefine ln[l].fifo;
    ln[l].cnt := 0;
    undefine ln[l].mem;
    ln[l].wp := 0;
    ln[l].ap := 0;
    hv_q[l] := false;
    undefine seq_q[l];
    late_q[l] := false;
    wrt_q[l] := false;
    popped_q[l] := false;
  end;
  started := false;
  undefine E;
  cur.valid := false;
  undefine cur.lane;
  undefine cur.seq;
  undefine cur.len;
  undefine cur.nidx;
  undefine cur.err;
  cnt := 0;
  for s: stage_t do pipe[s] := false; end;
  qn := 0;
  echg_q := false;
  tmo_cnt := 0;
  tmo_q := false;
  undefine olast;
  rdy_q := false;
  can_send := true;
  can_lose := true;
end;

-- One rule is one clock edge. Sender event ev: 0 none, 1..3 send to lane ev-1,
-- 4 lose, 5..7 hold for lane ev-5 (arrives later), 8 release the held packet.
-- wl: lane whose ingress writes a word this cycle (LANES for none). rdy: out_ready.
ruleset ev: ev_t; wl: lsel_t; rdy: boolean; k: len_t; t: boolean do
  rule "clock"
    ((ev >= 1 & ev <= 3) | (ev >= 5 & ev <= 7) | (k = 1 & !t))
    & (t -> k = MAXLEN)
    & ((ev >= 1 & ev <= 7) -> can_send)
    & (ev = 4 -> can_lose)
    & ((ev >= 5 & ev <= 7) -> !held.valid)
    & (ev = 8 -> held.valid)
    & ((ev >= 1 & ev <= 3 & held.valid) -> held.lane != ev - 1)
    & (wl = LANES | ln[wl % LANES].ap > ln[wl % LANES].wp)
    & (STALLS | rdy)
  ==>
  var hv:     array [lane_t] of boolean;
      hs:     array [lane_t] of seq_t;
      hl:     array [lane_t] of len_t;
      avail:  array [lane_t] of boolean;
      he:     array [lane_t] of boolean;
      cand:   array [lane_t] of boolean;
      issue, finish, credit, anye, anyc: boolean;
      sel:    lsel_t;
      seln:   boolean;       -- selected descriptor is the current lane's next
      disc:   lsel_t;
      stable, waiting, anyq, allq, nolate, jump, boot: boolean;
      tgt:    lsel_t;
      ref:    seq_t;
      err:    boolean;
      pop:    boolean;
      popl:   array [lane_t] of boolean;
      n:      seq_t;
      e1:     seq_t;
      late_n, wrt_n: array [lane_t] of boolean;
      tmo_n:  tmo_t;
      l:      lane_t;
      m:      seq_t;
  begin
    -- combinational view of this cycle
    for x: lane_t do
      hv[x] := has_head(x);
      if hv[x] then
        hs[x] := ln[x].fifo[0].seq;
        hl[x] := ln[x].fifo[0].len;
      else
        undefine hs[x];
        undefine hl[x];
      end;
      avail[x] := ln[x].wp > 0;
      popl[x] := false;
    end;
    credit := cnt < (SMALL_FIFO ? OUTN - 1 : OUTN);
    issue := cur.valid & avail[cur.lane] & credit;
    finish := issue & cur.nidx = cur.len - 1;
    if started then e1 := (E + 1) % SEQN; else undefine e1; end;

    -- candidates: heads against E while waiting, heads and the current lane's next against E+1
    anye := false;
    anyc := false;
    for x: lane_t do
      he[x] := false;
      cand[x] := false;
      if started & hv[x] then
        he[x] := ln[x].fifo[0].seq = E;
        if cur.valid & cur.lane = x then
          if ln[x].cnt >= 2 then cand[x] := ln[x].fifo[1].seq = e1; end;
        else
          cand[x] := ln[x].fifo[0].seq = e1;
        end;
      end;
      if he[x] then anye := true; end;
      if cand[x] then anyc := true; end;
    end;
    sel := LANES;
    seln := false;
    if cur.valid then
      for x: lane_t do
        if sel = LANES & cand[x] then
          sel := x;
          seln := cur.lane = x;
        end;
      end;
    else
      for x: lane_t do
        if sel = LANES & he[x] then sel := x; end;
      end;
    end;

    -- late discard from last cycle's flags, one lane per cycle
    disc := LANES;
    for x: lane_t do
      if disc = LANES & started & late_q[x] & wrt_q[x] & (NO_POP_MASK | !popped_q[x]) & hv[x]
         & !(cur.valid & cur.lane = x) then
        disc := x;
      end;
    end;

    -- jump and startup from last cycle's view of the heads
    stable := NO_STABLE | ((forall x: lane_t do hv[x] = hv_q[x] end)
              & !(exists x: lane_t do popped_q[x] end) & !echg_q);
    waiting := !cur.valid & !anye;
    anyq := exists x: lane_t do hv_q[x] end;
    allq := forall x: lane_t do hv_q[x] end;
    nolate := !(exists x: lane_t do late_q[x] end);
    jump := started & waiting & stable & anyq & nolate & (allq | tmo_q);
    boot := !started & stable & anyq & (allq | tmo_q);
    tgt := LANES;
    undefine ref;
    if boot then
      for x: lane_t do
        if hv_q[x] & isundefined(ref) then ref := seq_q[x]; end;
      end;
      for x: lane_t do
        if hv_q[x] then
          if tgt = LANES then
            tgt := x;
          elsif (seq_q[x] + HALF + SEQN - ref) % SEQN < (seq_q[tgt] + HALF + SEQN - ref) % SEQN then
            tgt := x;
          end;
        end;
      end;
    end;
    if jump then
      for x: lane_t do
        if hv_q[x] then
          if tgt = LANES then
            tgt := x;
          elsif dist(E, seq_q[x]) < dist(E, seq_q[tgt]) then
            tgt := x;
          end;
        end;
      end;
    end;

    -- late flags and written flags for next cycle, from this cycle's E and heads
    for x: lane_t do
      late_n[x] := false;
      wrt_n[x] := false;
      if hv[x] then
        if started then late_n[x] := dist(E, ln[x].fifo[0].seq) >= HALF; end;
        wrt_n[x] := ln[x].wp >= ln[x].fifo[0].len;
      end;
    end;

    -- timeout counter runs while a head waits without a match
    if (cur.valid & started) | !(exists x: lane_t do hv[x] end) | anye | finish | jump | boot then
      tmo_n := 0;
    elsif tmo_cnt < TMO then
      tmo_n := tmo_cnt + 1;
    else
      tmo_n := tmo_cnt;
    end;

    -- throughput: in a cycle after out_ready was high, credit never holds a read back
    if rdy_q & cur.valid & avail[cur.lane] then
      assert credit "read stalled by credit after out_ready was high";
    end;

    -- read issue: the word read is what the lane had written by this cycle
    if issue then
      l := cur.lane;
      assert has_head(l) & hs[l] = cur.seq "current packet is not the lane head";
      assert !num[cur.seq].passed "packet read after E passed it";
      assert ln[l].mem[0].seq = cur.seq & ln[l].mem[0].idx = cur.nidx "read returns the wrong word";
      if cur.nidx = 0 & !isundefined(olast) then
        assert cur.seq != olast "packet delivered twice";
        for d: seq_t do
          if d >= 1 & d < dist(olast, cur.seq) then
            assert !(num[(olast + d) % SEQN].used & !num[(olast + d) % SEQN].passed) "delivered out of order";
          end;
        end;
      end;
      if cur.nidx = 0 then olast := cur.seq; end;
      if ERR_AT_SOP then
        if cur.nidx = 0 then cur.err := ln[l].fifo[0].err; end;
        err := cur.err;
      else
        err := ln[l].fifo[0].err;
      end;
      if finish then
        assert err = num[cur.seq].trunc "err flag wrong at eop";
      end;
      free_words(l, 1);
    end;

    -- output FIFO: pop on out_ready, write when read data returns
    pop := qn > 0 & rdy;
    if pop then qn := qn - 1; end;
    if pipe[LAT] then
      assert qn < (SMALL_FIFO ? OUTN - 1 : OUTN) "output FIFO overflow";
      qn := qn + 1;
    end;
    for s: stage_t do
      if s < LAT then pipe[LAT + 1 - s] := pipe[LAT - s]; end;
    end;
    pipe[1] := issue;
    cnt := cnt + (issue ? 1 : 0) - (pop ? 1 : 0);

    -- current packet: advance, switch on its last word, or pick up a waiting head
    if finish then
      l := cur.lane;
      n := cur.seq;
      pop_head(l);
      popl[l] := true;
      num[n].deliv := true;
      num[n].passed := true;
      num[n].copy := C_NONE;
      E := e1;
      if sel = LANES then
        cur.valid := false;
        undefine cur.lane;
        undefine cur.seq;
        undefine cur.len;
        undefine cur.nidx;
      else
        cur.lane := sel;
        cur.seq := ln[sel].fifo[0].seq;
        cur.len := ln[sel].fifo[0].len;
        cur.nidx := 0;
      end;
      undefine cur.err;
    elsif issue then
      cur.nidx := cur.nidx + 1;
    elsif !cur.valid & sel != LANES then
      cur.valid := true;
      cur.lane := sel;
      cur.seq := hs[sel];
      cur.len := ln[sel].fifo[0].len;
      cur.nidx := 0;
    end;

    if disc != LANES then
      n := hs[disc];
      assert num[n].passed "discarded packet that E had not passed";
      free_words(disc, ln[disc].fifo[0].len);
      pop_head(disc);
      popl[disc] := true;
      num[n].late := true;
      num[n].copy := C_NONE;
    end;

    if jump then
      assert dist(E, seq_q[tgt]) >= 1 & dist(E, seq_q[tgt]) <= HALF - 1 "jump outside the window";
      m := E;
      while m != seq_q[tgt] do
        assert num[m].used "jump over an unsent number";
        assert num[m].copy != C_STORED "jump passes a stored packet";
        num[m].passed := true;
        num[m].skipped := true;
        m := (m + 1) % SEQN;
      end;
      E := seq_q[tgt];
    end;

    if boot then
      started := true;
      E := seq_q[tgt];
      for x: seq_t do
        if num[x].used & dist(x, E) >= 1 & dist(x, E) <= HALF - 1 then
          assert num[x].copy != C_STORED "startup passes a stored packet";
          num[x].passed := true;
          num[x].prestart := true;
        end;
      end;
    end;

    -- registers of the slow path
    for x: lane_t do
      hv_q[x] := hv[x];
      if hv[x] then seq_q[x] := hs[x]; else undefine seq_q[x]; end;
      late_q[x] := late_n[x];
      wrt_q[x] := wrt_n[x];
      popped_q[x] := popl[x];
    end;
    echg_q := finish | jump | boot;
    tmo_q := tmo_cnt >= TMO;
    tmo_cnt := tmo_n;
    rdy_q := rdy;

    -- ingress side: one word written, then the sender's event
    if wl < LANES then write_word(wl); end;
    if ev >= 1 & ev <= 3 then
      num[0].used := true;
      num[0].len := k;
      num[0].trunc := t;
      arrive(ev - 1, 0, k);
      shift_seq();
    elsif ev = 4 then
      num[0].used := true;
      num[0].gone := true;
      shift_seq();
    elsif ev >= 5 & ev <= 7 then
      num[0].used := true;
      num[0].len := k;
      num[0].trunc := t;
      num[0].copy := C_HELD;
      held.valid := true;
      held.lane := ev - 5;
      held.seq := 0;
      held.len := k;
      shift_seq();
    elsif ev = 8 then
      arrive(held.lane, held.seq, held.len);
      held.valid := false;
      undefine held.lane;
      undefine held.seq;
      undefine held.len;
    end;
    tidy();
    can_send := span_ok(0);
    can_lose := span_ok(1);
  end;
end;

invariant "credit counts the output FIFO and the reads in flight"
  cnt = qn + (pipe[1] ? 1 : 0) + (pipe[2] ? 1 : 0) + (pipe[3] ? 1 : 0) + (pipe[4] ? 1 : 0);

invariant "a head is late exactly when E has passed it"
  started -> forall l: lane_t do
    (ln[l].cnt > 0 & !(cur.valid & cur.lane = l))
    -> ((ln[l].fifo[0].seq + SEQN - E) % SEQN >= HALF) = num[ln[l].fifo[0].seq].passed
  end;
