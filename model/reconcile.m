-- ----------------------------------------------------------------------------
-- reconcile.m  Chunk dealing, fill and row release protocol
-- ----------------------------------------------------------------------------

const
  LANES           : 3;
  CHUNKS          : 4;
  WORDS           : 2;
  REACH           : 2;
  QUEUE           : 2;
  FEED            : 2;
  CREDITS         : 1;
  TAGS            : 2;
  RULE_TWO        : true;
  RULE_THREE      : true;
  STRICT_FRONTIER : true;

type
  chunk_t    : 0..CHUNKS-1;
  count_t    : 0..CHUNKS;
  next_t     : 0..CHUNKS+LANES;
  frontier_t : -1..CHUNKS-1;
  lane_t     : 0..LANES-1;
  word_t     : 0..WORDS-1;
  tag_t      : 0..TAGS-1;
  value_t    : 0..CHUNKS*WORDS;
  kind_t     : enum { K_LIT, K_LOCAL, K_FAR, K_REPEAT, K_BAD };

  packet_t : record
    descriptor : boolean;
    chunk      : chunk_t;
    part       : word_t;
  end;

  entry_t : record
    dest         : word_t;
    length       : 1..WORDS;
    source_chunk : chunk_t;
    source_word  : word_t;
  end;

  fill_t : record
    dest  : word_t;
    value : value_t;
    last  : boolean;
    failed : boolean;
  end;

  -- truth kept by the host
  chunk_info_t : record
    sent       : boolean;
    segments   : 0..WORDS;
    file_start : boolean;
    reach      : 0..REACH;
    kind       : kind_t;
    floor      : chunk_t;
    reads      : boolean;
    source     : chunk_t;
    ref        : array [word_t] of value_t;
  end;

  lane_state_t : record
    feed              : array [0..FEED-1] of packet_t;
    feed_count        : 0..FEED;
    active            : boolean;
    chunk             : chunk_t;
    decoded           : 0..WORDS;
    queue             : array [0..QUEUE-1] of entry_t;
    queue_count       : 0..QUEUE;
    tag               : tag_t;
    previous_released : boolean;
    own_released      : boolean;
    releases          : 0..2;
    bank              : array [word_t] of value_t;
    owner             : array [word_t] of chunk_t;
    fills             : array [0..CREDITS-1] of fill_t;
    fill_count        : 0..CREDITS;
    scan_chunk        : next_t;
    scan_word         : 0..WORDS;
    summary_valid     : boolean;
    summary           : chunk_t;
  end;

  engine_t : record
    busy        : boolean;
    writes      : array [word_t] of fill_t;
    write_count : 0..WORDS;
    write_next  : 0..WORDS;
    done_valid  : boolean;
    done_tag    : tag_t;
  end;

var
  info          : array [chunk_t] of chunk_info_t;
  next_desc     : count_t;
  slot_valid    : boolean;
  slot          : packet_t;
  host_zero     : chunk_t;

  lanes         : array [lane_t] of lane_state_t;
  engines       : array [lane_t] of engine_t;

  dispatched    : array [chunk_t] of boolean;
  floors        : array [chunk_t] of chunk_t;
  zero_seq      : chunk_t;
  frontier      : frontier_t;
  release_next  : array [lane_t] of next_t;

  next_record   : count_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function literal(c : chunk_t; w : word_t) : value_t;
begin
  return c * WORDS + w + 1;
end;

function is_final(c : chunk_t) : boolean;
begin
  alias lane : lanes[c % LANES] do
    if !lane.active then
      return false;
    elsif lane.chunk > c then
      return true;
    else
      return lane.chunk = c & lane.decoded = WORDS & lane.queue_count = 0 & lane.fill_count = 0;
    endif;
  endalias;
end;

function exclusive_open(except : count_t) : boolean;
begin
  for x : chunk_t do
    if x != except & info[x].sent & info[x].reach > 0 & info[x].segments < WORDS then
      return true;
    endif;
  endfor;
  return false;
end;

function queued_at(l : lane_t; w : word_t) : boolean;
begin
  for q : 0..QUEUE-1 do
    if q < lanes[l].queue_count then
      if lanes[l].queue[q].dest <= w & w < lanes[l].queue[q].dest + lanes[l].queue[q].length then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function fill_pending(l : lane_t; w : word_t) : boolean;
begin
  for f : 0..CREDITS-1 do
    if f < lanes[l].fill_count then
      if lanes[l].fills[f].dest = w then
        return true;
      endif;
    endif;
  endfor;
  for f : word_t do
    if engines[l].busy & f >= engines[l].write_next & f < engines[l].write_count then
      if engines[l].writes[f].dest = w then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- copier may overwrite row w of the previous chunk
function may_write(l : lane_t; w : word_t) : boolean;
begin
  alias lane : lanes[l] do
    if isundefined(lane.owner[w]) then
      return true;
    elsif lane.owner[w] = lane.chunk then
      return true;
    else
      return lane.previous_released &
             (lane.scan_chunk > lane.owner[w] |
              (lane.scan_chunk = lane.owner[w] & lane.scan_word > w));
    endif;
  endalias;
end;

procedure copier_write(l : lane_t; w : word_t; v : value_t);
var old : chunk_t;
begin
  alias lane : lanes[l] do
    if !isundefined(lane.owner[w]) & lane.owner[w] != lane.chunk then
      old := lane.owner[w];
      for j : chunk_t do
        if j > old & j <= old + REACH then
          if !info[j].sent then
            error "row reused before a chunk that may read it was sent";
          elsif info[j].reads & info[j].source = old & !is_final(j) then
            error "row reused while a reading chunk is not final";
          endif;
        endif;
      endfor;
    endif;
    lane.bank[w]  := v;
    lane.owner[w] := lane.chunk;
  endalias;
end;

procedure push_entry(l : lane_t; d : word_t; n : word_t; s : chunk_t; sw : word_t);
begin
  alias lane : lanes[l] do
    lane.queue[lane.queue_count].dest         := d;
    lane.queue[lane.queue_count].length       := n + 1;
    lane.queue[lane.queue_count].source_chunk := s;
    lane.queue[lane.queue_count].source_word  := sw;
    lane.queue_count := lane.queue_count + 1;
  endalias;
end;

procedure pop_feed(l : lane_t);
begin
  alias lane : lanes[l] do
    for f : 0..FEED-2 do
      lane.feed[f] := lane.feed[f+1];
    endfor;
    undefine lane.feed[FEED-1];
    lane.feed_count := lane.feed_count - 1;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Host and packet decoder
-- ----------------------------------------------------------------------------

ruleset file_start : boolean; reach : 0..REACH; kind : kind_t do
  rule "send descriptor"
    !slot_valid & next_desc < CHUNKS &
    (next_desc = 0 -> file_start) &
    (file_start -> (reach = 0 & (kind = K_LIT | kind = K_LOCAL))) &
    (reach <= next_desc) &
    ((kind = K_FAR | kind = K_REPEAT) -> reach > 0) &
    ((kind = K_LIT | kind = K_LOCAL) -> reach = 0) &
    (kind = K_BAD -> reach + 1 <= next_desc) &
    (kind = K_LOCAL -> next_desc = 0) &
    (kind = K_FAR -> reach = REACH) &
    ((kind = K_REPEAT | kind = K_BAD) -> reach = 1)
  ==>
  var m : chunk_t;
      legal : boolean;
      source : chunk_t;
  begin
    m := next_desc;
    legal := true;
    for j : chunk_t do
      if RULE_TWO & j + LANES <= m & info[j].segments < WORDS then
        legal := false;
      endif;
      if RULE_THREE & reach > 0 & j < m & info[j].segments < WORDS then
        legal := false;
      endif;
    endfor;
    if RULE_THREE & exclusive_open(CHUNKS) then
      legal := false;
    endif;

    if legal then
      info[m].sent       := true;
      info[m].segments   := 0;
      info[m].file_start := file_start;
      info[m].reach      := reach;
      info[m].kind       := kind;
      info[m].reads      := false;

      if file_start | reach = 0 then
        info[m].floor := m;
        host_zero     := m;
      elsif m - reach > host_zero then
        info[m].floor := m - reach;
      else
        info[m].floor := host_zero;
      endif;

      switch kind
      case K_LIT:
        info[m].ref[0] := literal(m, 0);
        info[m].ref[1] := literal(m, 1);
      case K_LOCAL:
        info[m].ref[0] := literal(m, 0);
        info[m].ref[1] := literal(m, 0);
      case K_FAR:
        source := m - reach;
        if source >= info[m].floor then
          info[m].reads  := true;
          info[m].source := source;
          info[m].ref[0] := info[source].ref[1];
        else
          info[m].ref[0] := 0;
        endif;
        info[m].ref[1] := info[m].ref[0];
      case K_REPEAT:
        source := m - 1;
        info[m].reads  := true;
        info[m].source := source;
        info[m].ref[0] := info[source].ref[1];
        info[m].ref[1] := info[source].ref[1];
      case K_BAD:
        info[m].ref[0] := 0;
        info[m].ref[1] := literal(m, 1);
      endswitch;

      slot_valid       := true;
      slot.descriptor  := true;
      slot.chunk       := m;
      undefine slot.part;
      next_desc        := next_desc + 1;
    endif;
  end;
endruleset;

ruleset c : chunk_t do
  rule "send segment"
    !slot_valid & info[c].sent & info[c].segments < WORDS &
    !(RULE_THREE & exclusive_open(c))
  ==>
  begin
    slot_valid      := true;
    slot.descriptor := false;
    slot.chunk      := c;
    slot.part       := info[c].segments;
    info[c].segments := info[c].segments + 1;
  end;
endruleset;

rule "deliver packet"
  slot_valid & lanes[slot.chunk % LANES].feed_count < FEED
==>
var c : chunk_t;
begin
  c := slot.chunk;
  alias lane : lanes[c % LANES] do
    lane.feed[lane.feed_count] := slot;
    lane.feed_count := lane.feed_count + 1;
  endalias;

  if slot.descriptor then
    if c > 0 & !dispatched[c - 1] then
      error "descriptor out of order";
    endif;
    dispatched[c] := true;
    if info[c].file_start | info[c].reach = 0 then
      floors[c] := c;
      zero_seq  := c;
    elsif c - info[c].reach > zero_seq then
      floors[c] := c - info[c].reach;
    else
      floors[c] := zero_seq;
    endif;
  endif;

  slot_valid := false;
  undefine slot;
end;

-- ----------------------------------------------------------------------------
-- Lanes
-- ----------------------------------------------------------------------------

ruleset l : lane_t do

  rule "start chunk"
    lanes[l].feed_count > 0 & lanes[l].feed[0].descriptor &
    (!lanes[l].active |
     (lanes[l].decoded = WORDS & lanes[l].queue_count = 0 & lanes[l].fill_count = 0))
  ==>
  begin
    alias lane : lanes[l] do
      if lane.active then
        lane.previous_released := lane.own_released;
      else
        lane.previous_released := true;
      endif;
      lane.own_released := false;
      lane.active       := true;
      lane.chunk        := lane.feed[0].chunk;
      lane.decoded      := 0;
      pop_feed(l);
    endalias;
  end;

  rule "decode word"
    lanes[l].active & lanes[l].decoded < WORDS & lanes[l].feed_count > 0 &
    !lanes[l].feed[0].descriptor
  ==>
  var c : chunk_t;
      w : word_t;
      stall : boolean;
  begin
    alias lane : lanes[l] do
      c := lane.chunk;
      w := lane.decoded;
      if lane.feed[0].chunk != c | lane.feed[0].part != w then
        error "segment for a chunk that is not decoding";
      endif;
      stall := false;

      switch info[c].kind
      case K_LIT, K_BAD, K_LOCAL:
        if w = 0 & info[c].kind = K_BAD then
          if lane.queue_count = QUEUE | !may_write(l, 0) then
            stall := true;
          else
            copier_write(l, 0, 0);
            push_entry(l, 0, 0, c - info[c].reach - 1, WORDS - 1);
          endif;
        elsif w = 1 & info[c].kind = K_LOCAL then
          if !may_write(l, 1) then
            stall := true;
          else
            copier_write(l, 1, lane.bank[0]);
          endif;
        elsif !may_write(l, w) then
          stall := true;
        else
          copier_write(l, w, literal(c, w));
        endif;

      case K_FAR:
        if w = 0 then
          if lane.queue_count = QUEUE | !may_write(l, 0) then
            stall := true;
          else
            copier_write(l, 0, 0);
            push_entry(l, 0, 0, c - info[c].reach, WORDS - 1);
          endif;
        elsif queued_at(l, 0) then
          if lane.queue_count = QUEUE | !may_write(l, 1) then
            stall := true;
          else
            copier_write(l, 1, 0);
            push_entry(l, 1, 0, c, 0);
          endif;
        elsif !may_write(l, 1) then
          stall := true;
        else
          copier_write(l, 1, lane.bank[0]);
        endif;

      case K_REPEAT:
        if w = 0 then
          if lane.queue_count = QUEUE | !may_write(l, 0) | !may_write(l, 1) then
            stall := true;
          else
            copier_write(l, 0, 0);
            copier_write(l, 1, 0);
            push_entry(l, 0, 1, c - 1, WORDS - 1);
          endif;
        endif;
      endswitch;

      if !stall then
        lane.decoded := lane.decoded + 1;
        pop_feed(l);
      endif;
    endalias;
  end;

  rule "apply fill"
    lanes[l].fill_count > 0
  ==>
  var f : fill_t;
  begin
    alias lane : lanes[l] do
      f := lane.fills[0];
      if lane.queue_count = 0 then
        error "fill with no queued entry";
      endif;
      if f.dest < lane.queue[0].dest | f.dest >= lane.queue[0].dest + lane.queue[0].length then
        error "fill outside the head entry";
      endif;
      if lane.owner[f.dest] != lane.chunk then
        error "fill landed in a row the copier has not written";
      endif;

      if !f.failed then
        lane.bank[f.dest] := f.value;
        if info[lane.chunk].ref[f.dest] != 0 & f.value != info[lane.chunk].ref[f.dest] then
          error "filled value differs from its source";
        endif;
      endif;

      if f.last then
        for q : 0..QUEUE-2 do
          lane.queue[q] := lane.queue[q+1];
        endfor;
        undefine lane.queue[QUEUE-1];
        lane.queue_count := lane.queue_count - 1;
        lane.tag := (lane.tag + 1) % TAGS;
      endif;

      for q : 0..CREDITS-1 do
        if q + 1 < lane.fill_count then
          lane.fills[q] := lane.fills[q+1];
        endif;
      endfor;
      undefine lane.fills[lane.fill_count - 1];
      lane.fill_count := lane.fill_count - 1;
    endalias;
  end;

  rule "apply release"
    lanes[l].releases > 0
  ==>
  begin
    alias lane : lanes[l] do
      if !lane.previous_released then
        lane.previous_released := true;
      elsif !lane.own_released then
        lane.own_released := true;
      else
        error "release with no unreleased chunk";
      endif;
      lane.releases := lane.releases - 1;
    endalias;
  end;

  rule "scan word"
    lanes[l].scan_chunk < CHUNKS & lanes[l].scan_word < WORDS & lanes[l].active &
    lanes[l].chunk >= lanes[l].scan_chunk
  ==>
  var c : chunk_t;
      w : word_t;
  begin
    alias lane : lanes[l] do
      c := lane.scan_chunk;
      w := lane.scan_word;
      if !isundefined(lane.owner[w]) then
        if lane.owner[w] > c then
          error "row overwritten before it was scanned";
        endif;
        if lane.owner[w] = c &
           (is_final(c) |
            (lane.chunk = c & (lane.queue_count = 0 | w < lane.queue[0].dest))) then
          if info[c].ref[w] != 0 & lane.bank[w] != info[c].ref[w] then
            error "scanned byte differs from the chunk contents";
          endif;
          lane.scan_word := lane.scan_word + 1;
        endif;
      endif;
    endalias;
  end;

  rule "scan done"
    lanes[l].scan_chunk < CHUNKS & lanes[l].scan_word = WORDS & !lanes[l].summary_valid &
    is_final(lanes[l].scan_chunk)
  ==>
  begin
    alias lane : lanes[l] do
      lane.summary_valid := true;
      lane.summary       := lane.scan_chunk;
      lane.scan_chunk    := lane.scan_chunk + LANES;
      lane.scan_word     := 0;
    endalias;
  end;

-- ----------------------------------------------------------------------------
-- Scheduler
-- ----------------------------------------------------------------------------

  rule "start fill"
    lanes[l].queue_count > 0 & !engines[l].busy &
    !(engines[l].done_valid & engines[l].done_tag = lanes[l].tag)
  ==>
  var c : chunk_t;
      s : chunk_t;
      v : value_t;
      ready : boolean;
      failed : boolean;
  begin
    alias lane : lanes[l] do
    alias head : lanes[l].queue[0] do
      c := lane.chunk;
      s := head.source_chunk;
      ready  := false;
      failed := false;

      if s != c then
        if s < floors[c] then
          failed := true;
          ready  := true;
        elsif STRICT_FRONTIER then
          ready := frontier >= c - 1;
        else
          ready := frontier >= s;
        endif;
        if ready & !failed then
          if lanes[s % LANES].owner[head.source_word] != s then
            error "source row no longer holds the source chunk";
          endif;
          v := lanes[s % LANES].bank[head.source_word];
        endif;
      else
        ready := head.source_word < head.dest &
                 !isundefined(lane.owner[head.source_word]) &
                 lane.owner[head.source_word] = c &
                 !fill_pending(l, head.source_word);
        if ready then
          v := lane.bank[head.source_word];
        endif;
      endif;

      if ready then
        engines[l].busy        := true;
        engines[l].done_valid  := false;
        engines[l].write_next  := 0;
        engines[l].write_count := head.length;
        for w : word_t do
          if w < head.length then
            engines[l].writes[w].dest  := head.dest + w;
            engines[l].writes[w].last  := w + 1 = head.length;
            engines[l].writes[w].failed := failed;
            if failed then
              engines[l].writes[w].value := 0;
            else
              engines[l].writes[w].value := v;
            endif;
          endif;
        endfor;
      endif;
    endalias;
    endalias;
  end;

  rule "send fill"
    engines[l].busy & lanes[l].fill_count < CREDITS
  ==>
  begin
    alias lane : lanes[l] do
    alias engine : engines[l] do
      lane.fills[lane.fill_count] := engine.writes[engine.write_next];
      lane.fill_count := lane.fill_count + 1;
      if engine.writes[engine.write_next].last then
        engine.busy       := false;
        engine.done_valid := true;
        engine.done_tag   := lane.tag;
        undefine engine.writes;
        engine.write_count := 0;
        engine.write_next  := 0;
      else
        engine.write_next := engine.write_next + 1;
      endif;
    endalias;
    endalias;
  end;

  rule "release rows"
    release_next[l] < CHUNKS & release_next[l] <= frontier
  ==>
  var r : chunk_t;
      ok : boolean;
  begin
    r  := release_next[l];
    ok := true;
    for j : chunk_t do
      if j > r & j <= r + REACH & j > frontier then
        if !dispatched[j] then
          ok := false;
        elsif floors[j] <= r then
          ok := false;
        endif;
      endif;
    endfor;
    if ok then
      if lanes[l].releases = 2 then
        error "release pulses overrun";
      endif;
      lanes[l].releases := lanes[l].releases + 1;
      release_next[l]   := release_next[l] + LANES;
    endif;
  end;

endruleset;

rule "advance frontier"
  frontier + 1 < CHUNKS & dispatched[frontier + 1] & is_final(frontier + 1)
==>
begin
  frontier := frontier + 1;
end;

-- ----------------------------------------------------------------------------
-- Stitcher
-- ----------------------------------------------------------------------------

rule "take record"
  next_record < CHUNKS & lanes[next_record % LANES].summary_valid
==>
begin
  alias lane : lanes[next_record % LANES] do
    if lane.summary != next_record then
      error "record out of chunk order";
    endif;
    lane.summary_valid := false;
    undefine lane.summary;
  endalias;
  next_record := next_record + 1;
end;

-- the finished state has no successor, so it is taken out of the search
assume "records outstanding" next_record < CHUNKS;

-- ----------------------------------------------------------------------------
-- Start state and invariants
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine info;
  for c : chunk_t do
    info[c].sent     := false;
    info[c].segments := 0;
    dispatched[c]    := false;
  endfor;
  undefine floors;
  next_desc  := 0;
  slot_valid := false;
  undefine slot;
  host_zero  := 0;
  zero_seq   := 0;
  frontier   := -1;

  undefine lanes;
  undefine engines;
  for l : lane_t do
    lanes[l].feed_count        := 0;
    lanes[l].active            := false;
    lanes[l].decoded           := 0;
    lanes[l].queue_count       := 0;
    lanes[l].tag               := 0;
    lanes[l].previous_released := true;
    lanes[l].own_released      := false;
    lanes[l].releases          := 0;
    lanes[l].fill_count        := 0;
    lanes[l].scan_chunk        := l;
    lanes[l].scan_word         := 0;
    lanes[l].summary_valid     := false;
    engines[l].busy            := false;
    engines[l].write_count     := 0;
    engines[l].write_next      := 0;
    engines[l].done_valid      := false;
    release_next[l]            := l;
  endfor;
  next_record := 0;
end;

invariant "frontier chunks are final"
  forall c : chunk_t do
    c <= frontier -> is_final(c)
  endforall;

invariant "released rows belong to final chunks"
  forall l : lane_t do
    lanes[l].active & lanes[l].own_released -> is_final(lanes[l].chunk)
  endforall;
