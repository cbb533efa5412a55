-- Replay buffer of one reader, cycle by cycle: write packer and holding
-- register, bank arbitration, start, prefetch and skip reads, the select,
-- the sector start record and the return to live. Sizes are cut down (see
-- README.rst) and indices carry one extra lap, so a stale word has its own tag.

const
  L:       2;          -- lanes
  WS:      6;          -- samples per word
  CPW:     3;          -- live cycles per word, one gate flag each
  NB:      4;          -- banks
  NW:      8;          -- words, 2 rows per bank
  IDX:     48;         -- sample index modulus of the RTL counter
  GIDX:    96;         -- ghost index modulus (two laps)
  GW:      16;         -- ghost word modulus
  WIN:     3;          -- window history replayed before the sector start
  MIN_LAG: 16;         -- request refused when the start is this close
  MAX_LAG: 32;         -- or this far (IDX - MIN_LAG)
  SKIP_D:  4;          -- skip read needs word c+3 complete (behind the packer)
  MIN_HI:  3;          -- live gate high for at least this many cycles
  MIN_LO:  3;          -- and low for at least this many
  ROTW:    4;          -- words in one turn of the banks
  ROT:     24;         -- samples in one turn of the banks

type
  gidx_t:  0..GIDX-1;
  gword_t: 0..GW-1;
  off_t:   0..2*WS-1;
  flags_t: array [0..CPW-1] of boolean;
  word_t:  record
             tag: gword_t;
             fl:  flags_t;
           end;
  kind_t:  enum { RD_START, RD_PF, RD_SKIP };
  read_t:  record
             valid: boolean;
             keep:  boolean;     -- false once a newer request or the return dropped it
             kind:  kind_t;
             w:     gword_t;     -- first word; start and skip reads also read w+1
             d0:    word_t;
             d1:    word_t;
           end;
  write_t: record
             valid: boolean;
             d:     word_t;
           end;
  state_t: record
             -- writer
             li:       gidx_t;   -- index of this cycle's first live sample
             pk:       flags_t;  -- flags of the word being packed
             last_gap: boolean;  -- last completed word holds no gated sample
             filled:   boolean;  -- first word written since reset
             wr_pend:  boolean;  -- holding register waits for its bank
             wr:       word_t;
             wr_wait:  0..3;
             wa:       write_t;  -- write in the address stage
             mem:      array [0..NW-1] of word_t;
             -- read pipeline
             ra:       read_t;   -- read in the address stage
             rm:       read_t;   -- read data at the macro outputs
             -- reader
             active:   boolean;  -- replay stream behind the select
             cw:       gword_t;  -- word in the current slot
             off:      off_t;    -- read pointer within current and next slot
             cur:      word_t;
             nxt_ok:   boolean;
             nxt:      word_t;
             -- control
             st_pend:  boolean;  -- accepted start read not yet issued
             cut:      boolean;  -- between acceptance and the replayed stream
             rs:       gidx_t;   -- sector start of the accepted request
             hist:     0..WIN;   -- history samples still to deliver
             ss_ok:    boolean;
             ss:       gidx_t;   -- sel_start
             prev_r:   boolean;
             prev_g:   boolean;
             -- live gate source
             lvl:      boolean;  -- live gate of the previous cycle
             run:      0..3;     -- cycles it has held, capped
             -- checks only
             gp:       gidx_t;   -- next sample the replay must deliver
             age:      0..7;     -- cycle number after the request's port cycle
             coll:     boolean;  -- start read lost a bank to a write
             lastg_ok: boolean;
             lastg:    gidx_t;   -- newest gated live sample
           end;

var
  s: state_t;

function wordof(x: gidx_t): gword_t;
begin
  return x / WS;
end;

function bankof(w: gword_t): 0..NB-1;
begin
  return w % NB;
end;

function slotof(w: gword_t): 0..NW-1;
begin
  return w % NW;
end;

function isgap(d: word_t): boolean;
begin
  return forall k: 0..CPW-1 do !d.fl[k] endforall;
end;

function fwd(a: gidx_t; b: gidx_t): gidx_t;
begin
  return (b + GIDX - a) % GIDX;
end;

function wfwd(a: gword_t; b: gword_t): gword_t;
begin
  return (b + GW - a) % GW;
end;

function inc(x: gidx_t; n: 0..GIDX): gidx_t;
begin
  return (x + n) % GIDX;
end;

function winc(w: gword_t; n: 0..GW): gword_t;
begin
  return (w + n) % GW;
end;

function dec(x: gidx_t; n: 0..GIDX): gidx_t;
begin
  return (x + GIDX - n) % GIDX;
end;

-- RTL lag of a recorded start, in samples modulo the index counter
function lagof(var st: state_t): 0..IDX-1;
begin
  return (fwd(dec(st.ss, WIN), st.li)) % IDX;
end;

function start_live(var st: state_t): boolean;
begin
  return st.st_pend
       | (st.ra.valid & st.ra.keep & st.ra.kind = RD_START)
       | (st.rm.valid & st.rm.keep & st.rm.kind = RD_START);
end;

function reading(var st: state_t; k: kind_t; stage: 0..1): boolean;
begin
  if stage = 0 then
    return st.ra.valid & st.ra.keep & st.ra.kind = k;
  else
    return st.rm.valid & st.rm.keep & st.rm.kind = k;
  endif;
end;

-- oldest word that the running replay or its start still has to read
function need_from(var st: state_t): gword_t;
begin
  if st.st_pend | reading(st, RD_START, 0) then
    return wordof(dec(st.rs, WIN));
  elsif reading(st, RD_START, 1) then
    return winc(wordof(dec(st.rs, WIN)), 2);
  elsif reading(st, RD_SKIP, 0) then
    return winc(st.cw, 2);
  elsif reading(st, RD_SKIP, 1) then
    return winc(st.cw, 4);
  elsif reading(st, RD_PF, 0) then
    return winc(st.cw, 1);
  else
    return winc(st.cw, 2);
  endif;
end;

-- words back from the word being packed that may still be read
function keep_back(var st: state_t): gword_t;
var
  b: gword_t;
  W: gword_t;
begin
  W := wordof(st.li);
  b := 1;
  if st.ss_ok & wfwd(wordof(dec(st.ss, WIN)), W) > b then
    b := wfwd(wordof(dec(st.ss, WIN)), W);
  endif;
  if start_live(st) & wfwd(wordof(dec(st.rs, WIN)), W) > b then
    b := wfwd(wordof(dec(st.rs, WIN)), W);
  endif;
  if st.active then
    if wfwd(wordof(dec(st.gp, WIN)), W) > b then
      b := wfwd(wordof(dec(st.gp, WIN)), W);
    endif;
    if wfwd(st.cw, W) > b then
      b := wfwd(st.cw, W);
    endif;
  endif;
  return b;
end;

procedure RotWord(var w: gword_t);
begin
  if !isundefined(w) then
    w := (w + GW - ROTW) % GW;
  endif;
end;

procedure RotIdx(var x: gidx_t);
begin
  if !isundefined(x) then
    x := (x + GIDX - ROT) % GIDX;
  endif;
end;

procedure Rotate(var n: state_t);
var
  m: array [0..NW-1] of word_t;
begin
  RotIdx(n.li);
  RotIdx(n.rs);
  RotIdx(n.ss);
  RotIdx(n.gp);
  RotIdx(n.lastg);
  RotWord(n.cw);
  RotWord(n.cur.tag);
  RotWord(n.nxt.tag);
  RotWord(n.wr.tag);
  RotWord(n.wa.d.tag);
  RotWord(n.ra.w);
  RotWord(n.rm.w);
  RotWord(n.rm.d0.tag);
  RotWord(n.rm.d1.tag);
  for k := 0 to NW-1 do
    m[k] := n.mem[(k + ROTW) % NW];
    RotWord(m[k].tag);
  endfor;
  n.mem := m;
end;

procedure Cycle(g: boolean; q: boolean);
var
  n:        state_t;
  r:        boolean;
  sw:       boolean;
  fl:       array [0..L-1] of boolean;
  ix:       array [0..L-1] of gidx_t;
  pos:      0..2*WS+L;
  sl:       word_t;
  prevf:    boolean;
  rise:     boolean;
  rix:      gidx_t;
  acc:      boolean;
  W:        gword_t;
  comp:     boolean;
  pair:     0..CPW-1;
  wd:       word_t;
  wreq:     boolean;
  wq:       word_t;
  wgo:      boolean;
  rd_go:    boolean;
  rd_kind:  kind_t;
  rd_w:     gword_t;
  ret:      boolean;
  skipping: boolean;
  idle_rd:  boolean;
  st_want:  boolean;
  st_w:     gword_t;
  st_go:    boolean;
  wb:       0..NB-1;
  x:        gidx_t;
  t:        gword_t;
  pk_any:   boolean;
  b:        gword_t;
begin
  n := s;

  -- stream behind the select
  if s.active then
    r := true;
    for i := 0 to L-1 do
      pos := s.off + i;
      assert pos < 2*WS "read pointer beyond the read register";
      if pos < WS then
        sl := s.cur;
      else
        assert s.nxt_ok "stall: sample needed from a word not yet read";
        sl := s.nxt;
      endif;
      ix[i] := inc(s.gp, i);
      assert !isundefined(sl.tag) "read register holds no word";
      assert sl.tag = wordof(ix[i]) "data: sample delivered from the wrong word";
      assert pos % WS = ix[i] % WS "order: pointer and stream position differ";
      -- the replayed history carries no gate flag
      fl[i] := sl.fl[(pos % WS) / L] & i >= s.hist;
    endfor;
  elsif s.cut then
    r := false;
    for i := 0 to L-1 do
      fl[i] := false;
      ix[i] := inc(s.li, i);
    endfor;
  else
    r := false;
    for i := 0 to L-1 do
      fl[i] := g;
      ix[i] := inc(s.li, i);
    endfor;
  endif;
  sw := (r != s.prev_r);

  -- rising gate flags behind the select
  if sw then
    prevf := false;
  else
    prevf := s.prev_g;
  endif;
  rise := false;
  for i := 0 to L-1 do
    if fl[i] & !prevf then
      rise := true;
      rix := ix[i];
    endif;
    prevf := fl[i];
  endfor;

  -- replay request
  acc := false;
  if q & s.ss_ok then
    acc := lagof(s) >= MIN_LAG & lagof(s) < MAX_LAG;
  endif;

  -- write packer
  W := wordof(s.li);
  pair := (s.li % WS) / L;
  comp := pair = CPW - 1;
  pk_any := exists k: 0..CPW-1 do k < pair & s.pk[k] endexists;
  if comp then
    wd.tag := W;
    for k := 0 to CPW-1 do
      if k < pair then
        wd.fl[k] := s.pk[k];
      else
        wd.fl[k] := g;
      endif;
    endfor;
  endif;
  assert !(s.wr_pend & comp) "holding register overflow: a word completes while one waits";
  wreq := s.wr_pend | comp;
  if s.wr_pend then
    wq := s.wr;
  elsif comp then
    wq := wd;
  endif;

  -- reader
  rd_go := false;
  ret := false;
  if s.active then
    skipping := reading(s, RD_SKIP, 0) | reading(s, RD_SKIP, 1);
    idle_rd := !(s.ra.valid & s.ra.keep) & !(s.rm.valid & s.rm.keep);
    n.gp := inc(s.gp, L);
    if s.hist > L then
      n.hist := s.hist - L;
    else
      n.hist := 0;
    endif;
    if skipping then
      n.off := s.off + L;
    elsif s.nxt_ok & idle_rd & isgap(s.cur) & isgap(s.nxt)
          & wfwd(s.cw, W) % NW >= SKIP_D then
      rd_go := true;
      rd_kind := RD_SKIP;
      rd_w := winc(s.cw, 2);
      n.off := s.off + L;
    elsif s.nxt_ok & idle_rd & isgap(s.cur) & isgap(s.nxt)
          & wfwd(s.cw, W) % NW < SKIP_D
          & (wfwd(s.cw, W) % NW <= 2 | s.last_gap) & !pk_any & !g then
      ret := true;
    elsif s.off + L >= WS then
      assert s.nxt_ok "stall: word change before the next word is read";
      n.cur := s.nxt;
      n.cw := winc(s.cw, 1);
      n.off := s.off + L - WS;
      n.nxt_ok := false;
      rd_go := true;
      rd_kind := RD_PF;
      rd_w := winc(s.cw, 2);
    else
      n.off := s.off + L;
    endif;
  endif;

  -- return to live: nothing gated may lie between the reader and the live port
  if ret & !acc then
    if s.lastg_ok then
      assert fwd(inc(s.gp, L), s.lastg) >= fwd(inc(s.gp, L), inc(s.li, L))
             "return to live drops a gated sample";
    endif;
    n.active := false;
  endif;

  -- a new start cancels the running replay and any start in flight
  if acc then
    rd_go := false;
    n.active := false;
    n.cut := true;
    n.rs := s.ss;
    n.age := 2;
    n.coll := false;
  elsif start_live(s) & s.age < 7 then
    n.age := s.age + 1;
  endif;

  st_want := acc | s.st_pend;
  if acc then
    st_w := wordof(dec(s.ss, WIN));
  elsif s.st_pend then
    st_w := wordof(dec(s.rs, WIN));
  endif;

  -- bank arbitration for the address stage
  wgo := wreq;
  if wreq then
    wb := bankof(wq.tag);
    if rd_go & (wb = bankof(rd_w) | (rd_kind = RD_SKIP & wb = bankof(winc(rd_w, 1)))) then
      wgo := false;
    endif;
  endif;
  st_go := st_want;
  if st_want then
    assert !rd_go "start read and prefetch in one cycle";
    if wgo & (wb = bankof(st_w) | wb = bankof(winc(st_w, 1))) then
      st_go := false;
      n.coll := true;
    endif;
  endif;

  -- macro edge: reads see the array before this edge's write
  if s.ra.valid then
    assert !(s.wa.valid & (bankof(s.wa.d.tag) = bankof(s.ra.w)
             | (s.ra.kind != RD_PF & bankof(s.wa.d.tag) = bankof(winc(s.ra.w, 1)))))
           "read and write of one bank in one cycle";
    n.rm := s.ra;
    n.rm.d0 := s.mem[slotof(s.ra.w)];
    if s.ra.keep then
      assert !isundefined(n.rm.d0.tag) "read of a word never written or already dropped";
    endif;
    if s.ra.kind != RD_PF then
      n.rm.d1 := s.mem[slotof(winc(s.ra.w, 1))];
      if s.ra.keep then
        assert !isundefined(n.rm.d1.tag) "read of a word never written or already dropped";
      endif;
    else
      undefine n.rm.d1;
    endif;
  else
    undefine n.rm;
    n.rm.valid := false;
  endif;
  if s.wa.valid then
    if s.active | start_live(s) then
      assert wfwd(need_from(s), s.wa.d.tag) < NW "overwrite of a word the replay still needs";
    endif;
    n.mem[slotof(s.wa.d.tag)] := s.wa.d;
  endif;

  -- read register load
  if s.rm.valid & s.rm.keep & !acc then
    switch s.rm.kind
    case RD_START:
      assert s.age = 3 | (s.coll & s.age = 4) "replay latency bound exceeded";
      n.active := true;
      n.cut := false;
      n.cur := s.rm.d0;
      n.nxt := s.rm.d1;
      n.nxt_ok := true;
      n.cw := s.rm.w;
      n.gp := dec(s.rs, WIN);
      n.off := n.gp % WS;
      n.hist := WIN;
    case RD_PF:
      assert s.active & !s.nxt_ok "prefetch lands on a full slot";
      n.nxt := s.rm.d0;
      n.nxt_ok := true;
    case RD_SKIP:
      assert s.active & skipping "skip read lands outside a skip";
      x := n.gp;
      while x != s.rm.w * WS do
        assert wordof(x) = s.cw | wordof(x) = winc(s.cw, 1) "skip passes a word it has not seen";
        if wordof(x) = s.cw then
          assert !s.cur.fl[(x % WS) / L] "skip drops a gated sample";
        else
          assert !s.nxt.fl[(x % WS) / L] "skip drops a gated sample";
        endif;
        x := inc(x, 1);
      endwhile;
      n.cur := s.rm.d0;
      n.nxt := s.rm.d1;
      n.nxt_ok := true;
      n.cw := s.rm.w;
      n.off := 0;
      n.gp := s.rm.w * WS;
    endswitch;
  endif;

  -- address stage for the next cycle
  if wgo then
    n.wa.valid := true;
    n.wa.d := wq;
    n.wr_pend := false;
  else
    n.wa.valid := false;
    undefine n.wa.d;
    if wreq then
      n.wr_pend := true;
      n.wr := wq;
      if s.wr_pend then
        n.wr_wait := s.wr_wait + 1;
      else
        n.wr_wait := 1;
      endif;
      assert n.wr_wait <= 1 "write waited more than one cycle";
    endif;
  endif;
  n.st_pend := st_want & !st_go;
  if st_go then
    n.ra.valid := true;
    n.ra.keep := true;
    n.ra.kind := RD_START;
    n.ra.w := st_w;
  elsif rd_go then
    n.ra.valid := true;
    n.ra.keep := true;
    n.ra.kind := rd_kind;
    n.ra.w := rd_w;
  else
    undefine n.ra;
    n.ra.valid := false;
  endif;
  undefine n.ra.d0;
  undefine n.ra.d1;
  if acc & n.rm.valid then
    n.rm.keep := false;
  endif;
  if ret & n.rm.valid then
    n.rm.keep := false;
  endif;

  -- packer state
  n.li := inc(s.li, L);
  if comp then
    n.last_gap := isgap(wd);
    undefine n.pk;
    n.filled := true;
  else
    n.pk[pair] := g;
  endif;

  -- sector start record behind the select
  if rise then
    n.ss := rix;
    n.ss_ok := s.filled;
  elsif s.ss_ok & lagof(s) >= MAX_LAG then
    n.ss_ok := false;
  endif;

  if g = s.lvl then
    if s.run < 3 then
      n.run := s.run + 1;
    endif;
  else
    n.lvl := g;
    n.run := 1;
  endif;

  n.prev_r := r;
  n.prev_g := fl[L-1];
  if g then
    n.lastg_ok := true;
    n.lastg := inc(s.li, L-1);
  endif;

  -- drop idle fields
  if !n.ss_ok then
    undefine n.ss;
  endif;
  if !n.active then
    undefine n.cw;
    undefine n.off;
    undefine n.cur;
    undefine n.nxt;
    undefine n.gp;
    undefine n.hist;
    n.nxt_ok := false;
  endif;
  if !n.nxt_ok then
    undefine n.nxt;
  endif;
  if !n.cut & !start_live(n) then
    undefine n.rs;
  endif;
  if !start_live(n) then
    undefine n.age;
    n.coll := false;
  endif;
  if !n.wr_pend then
    undefine n.wr;
    undefine n.wr_wait;
  endif;
  -- the newest gated sample matters only while a replay may still pass it
  if n.lastg_ok then
    if !(n.active & fwd(n.gp, n.lastg) < fwd(n.gp, n.li))
       & !((n.cut | start_live(n)) & fwd(dec(n.rs, WIN), n.lastg) < fwd(dec(n.rs, WIN), n.li))
       & !(n.ss_ok & fwd(dec(n.ss, WIN), n.lastg) < fwd(dec(n.ss, WIN), n.li)) then
      n.lastg_ok := false;
    endif;
  endif;
  if !n.lastg_ok then
    undefine n.lastg;
  endif;
  if n.rm.valid & !n.rm.keep then
    undefine n.rm.d0;
    undefine n.rm.d1;
  endif;
  if n.ra.valid & !n.ra.keep then
    undefine n.ra.w;
  endif;
  b := keep_back(n);
  for k := 0 to NW-1 do
    if !isundefined(n.mem[k].tag) then
      t := n.mem[k].tag;
      if wfwd(t, wordof(n.li)) > b
         & !(n.wa.valid & n.wa.d.tag = t)
         & !(n.ra.valid & n.ra.keep & (n.ra.w = t | (n.ra.kind != RD_PF & winc(n.ra.w, 1) = t))) then
        undefine n.mem[k];
      endif;
    endif;
  endfor;

  -- Indices are kept below one lap of 4 words (24 samples, a whole turn of
  -- the banks): the state seen from the packer is the same, and the model
  -- shrinks fourfold.
  if n.li >= ROT then
    Rotate(n);
  endif;

  s := n;
end;

startstate "reset"
begin
  undefine s;
  s.li := 0;
  s.last_gap := true;
  s.filled := false;
  s.wr_pend := false;
  s.wa.valid := false;
  s.ra.valid := false;
  s.rm.valid := false;
  s.active := false;
  s.nxt_ok := false;
  s.st_pend := false;
  s.cut := false;
  s.ss_ok := false;
  s.prev_r := false;
  s.prev_g := false;
  s.coll := false;
  s.lastg_ok := false;
  s.lvl := false;
  s.run := 3;
end;

ruleset g: boolean; q: boolean do
  rule "cycle"
    g = s.lvl | (s.lvl & s.run >= MIN_HI) | (!s.lvl & s.run >= MIN_LO)
  ==>
  var
    saved:   state_t;
    refused: state_t;
  begin
    -- a refused request must leave the state as no request would
    if q & !(s.ss_ok & lagof(s) >= MIN_LAG & lagof(s) < MAX_LAG) then
      saved := s;
      Cycle(g, true);
      refused := s;
      s := saved;
      Cycle(g, false);
      assert refused = s "a refused request changed the state";
    else
      Cycle(g, q);
    endif;
  end;
end;

liveness "every replay ends in live"
  !s.active & !s.cut & !s.st_pend;
