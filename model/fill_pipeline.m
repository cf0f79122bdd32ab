-- ----------------------------------------------------------------------------
-- fill_pipeline.m  Scheduler fill pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

const
  BYTES           : 2;
  WORDS           : 6;
  LENGTH          : 12;
  COPY_LENGTH     : 3;
  QUEUE           : 2;
  CREDITS         : 2;
  LATENCY         : 3;
  USE_WRITTEN     : true;
  USE_RAW_WAIT    : true;
  USE_FLUSH       : true;

type
  byte_t    : 0..2*LENGTH;
  pos_t     : 0..LENGTH;
  lane_byte : 0..BYTES-1;
  word_t    : 0..WORDS-1;
  count_w   : 0..WORDS;
  distance_t: 1..LENGTH;
  token_t   : enum { T_NONE, T_LITERAL, T_COPY1, T_COPY2, T_COPY3, T_COPY5 };
  engine_state_t : enum { E_IDLE, E_WAIT, E_RUN, E_DONE };
  data_t    : array [lane_byte] of byte_t;
  mask_t    : array [lane_byte] of boolean;

  entry_t : record
    dest     : pos_t;
    distance : distance_t;
  end;

  fill_t : record
    word : word_t;
    data : data_t;
    mask : mask_t;
    last : boolean;
  end;

  read_t : record
    valid    : boolean;
    previous : boolean;
    word     : word_t;
    data     : data_t;
  end;

var
  -- decoder and reference
  ref            : array [0..LENGTH-1] of byte_t;
  produced       : pos_t;
  token_left     : 0..COPY_LENGTH;
  token_distance : distance_t;
  token_queued   : boolean;

  -- copier and bank
  part           : data_t;
  part_count     : 0..BYTES;
  part_flushed   : boolean;
  copier_valid   : boolean;
  copier_word    : word_t;
  copier_data    : data_t;
  copier_whole   : boolean;
  written        : count_w;
  bank           : array [word_t] of data_t;

  -- queue and fill buffer
  queue          : array [0..QUEUE-1] of entry_t;
  queue_count    : 0..QUEUE;
  tag            : 0..1;
  fills          : array [0..CREDITS-1] of fill_t;
  fill_count     : 0..CREDITS;
  rmw_read       : boolean;
  rmw_data       : data_t;
  credit_return  : boolean;

  -- fill engine
  state          : engine_state_t;
  head           : entry_t;
  head_tag       : 0..1;
  captured       : array [0..COPY_LENGTH-1] of byte_t;
  read_next      : 0..COPY_LENGTH;
  emit_next      : count_w;
  pipe           : array [0..LATENCY-1] of read_t;
  outstanding    : array [0..CREDITS-1] of word_t;
  outstanding_count : 0..CREDITS;
  credits        : 0..CREDITS;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

-- the previous chunk is final and holds bytes 1..LENGTH
function previous_byte(p : pos_t) : byte_t;
begin
  return p + 1;
end;

function needed(e : entry_t) : pos_t;
begin
  if e.distance < COPY_LENGTH then
    return e.distance;
  else
    return COPY_LENGTH;
  endif;
end;

-- source position of stream byte i, offset by LENGTH (below LENGTH: previous chunk)
function source_of(e : entry_t; i : pos_t) : 0..2*LENGTH;
begin
  return LENGTH + e.dest - e.distance + i;
end;

function in_outstanding(w : word_t) : boolean;
begin
  for o : 0..CREDITS-1 do
    if o < outstanding_count then
      if outstanding[o] = w then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function queued_byte(p : pos_t) : boolean;
begin
  for q : 0..QUEUE-1 do
    if q < queue_count then
      if queue[q].dest <= p & p < queue[q].dest + COPY_LENGTH then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function head_ready() : boolean;
var s : 0..2*LENGTH;
begin
  for i : 0..COPY_LENGTH-1 do
    if i < needed(head) then
      s := source_of(head, i);
      if s >= LENGTH & (s - LENGTH) / BYTES >= written & USE_WRITTEN then
        return false;
      endif;
    endif;
  endfor;
  if USE_WRITTEN & (head.dest + COPY_LENGTH - 1) / BYTES >= written then
    return false;
  endif;
  if in_outstanding(head.dest / BYTES) then
    return false;
  endif;
  return true;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset token : token_t; lose : boolean do
  rule "cycle"
    produced < LENGTH | queue_count > 0 | fill_count > 0 | copier_valid | part_count > 0 | state != E_IDLE
  ==>
  var port_busy    : boolean;
      stall        : boolean;
      distance     : distance_t;
      value        : byte_t;
      s            : 0..2*LENGTH;
      w            : word_t;
      i            : 0..LENGTH;
      new_pipe     : array [0..LATENCY-1] of read_t;
      issue        : boolean;
      issue_prev   : boolean;
      issue_word   : word_t;
      emit         : boolean;
      emit_fill    : fill_t;
      last_word    : word_t;
      credit_now   : boolean;
      pop          : boolean;
  begin
    -- lane port: remote read, then fill read-modify-write, then copier write
    port_busy := false;
    if pipe[1].valid then
      if pipe[1].previous then
        for b : lane_byte do
          pipe[1].data[b] := previous_byte(pipe[1].word * BYTES + b);
        endfor;
      else
        pipe[1].data := bank[pipe[1].word];
        port_busy := true;
      endif;
    endif;

    credit_now := false;
    pop := false;
    if !port_busy & fill_count > 0 then
      port_busy := true;
      if !rmw_read then
        rmw_data := bank[fills[0].word];
        rmw_read := true;
      else
        for b : lane_byte do
          if fills[0].mask[b] then
            rmw_data[b] := fills[0].data[b];
            if fills[0].data[b] != ref[fills[0].word * BYTES + b] then
              error "filled byte differs from its source";
            endif;
          endif;
        endfor;
        bank[fills[0].word] := rmw_data;
        undefine rmw_data;
        rmw_read := false;
        pop := fills[0].last;
        for f : 0..CREDITS-1 do
          if f + 1 < fill_count then
            fills[f] := fills[f+1];
          endif;
        endfor;
        undefine fills[fill_count - 1];
        fill_count := fill_count - 1;
        credit_now := true;
      endif;
    endif;

    if !port_busy & copier_valid then
      bank[copier_word] := copier_data;
      if copier_whole then
        written := copier_word + 1;
      endif;
      copier_valid := false;
      undefine copier_data;
      undefine copier_word;
    endif;

    if pop then
      for q : 0..QUEUE-1 do
        if q + 1 < queue_count then
          queue[q] := queue[q+1];
        endif;
      endfor;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
      tag := 1 - tag;
    endif;

    -- decoder and copier, one byte a cycle
    stall := false;
    if produced < LENGTH then
      if token_left = 0 then
        switch token
        case T_NONE:
          stall := true;
        case T_LITERAL:
          token_left := 1;
          token_queued := false;
          undefine token_distance;
        else
          switch token
          case T_COPY1: distance := 1;
          case T_COPY2: distance := 2;
          case T_COPY3: distance := 3;
          else          distance := 5;
          endswitch;
          if produced + COPY_LENGTH > LENGTH then
            stall := true;
          else
            token_left := COPY_LENGTH;
            token_distance := distance;
            token_queued := produced < distance;
            for k : 0..COPY_LENGTH-1 do
              if k < distance & produced + k >= distance then
                if queued_byte(produced + k - distance) then
                  token_queued := true;
                endif;
              endif;
            endfor;
            if token_queued & queue_count = QUEUE then
              stall := true;
              token_left := 0;
              undefine token_distance;
              token_queued := false;
            elsif token_queued then
              queue[queue_count].dest := produced;
              queue[queue_count].distance := distance;
              queue_count := queue_count + 1;
            endif;
          endif;
        endswitch;
      endif;

      if !stall & part_count = BYTES - 1 & copier_valid then
        stall := true;
      endif;

      if !stall then
        if isundefined(token_distance) then
          value := LENGTH + produced + 1;
        elsif produced < token_distance then
          value := previous_byte(LENGTH + produced - token_distance);
        else
          value := ref[produced - token_distance];
        endif;
        ref[produced] := value;
        part_flushed := false;
        if token_queued then
          part[part_count] := 0;
        else
          part[part_count] := value;
        endif;
        produced := produced + 1;
        token_left := token_left - 1;
        if token_left = 0 then
          undefine token_distance;
          token_queued := false;
        endif;
        if part_count = BYTES - 1 | produced = LENGTH then
          copier_valid := true;
          copier_whole := true;
          copier_word  := (produced - 1) / BYTES;
          copier_data  := part;
          for b : lane_byte do
            if b > part_count then
              copier_data[b] := 0;
            endif;
          endfor;
          part_count := 0;
          undefine part;
        else
          part_count := part_count + 1;
        endif;
      elsif USE_FLUSH & part_count > 0 & !copier_valid & !part_flushed then
        part_flushed := true;
        -- the part-built word goes out before the stall but is not counted as written
        copier_valid := true;
        copier_whole := false;
        copier_word  := produced / BYTES;
        copier_data  := part;
        for b : lane_byte do
          if b >= part_count then
            copier_data[b] := 0;
          endif;
        endfor;
      endif;
    endif;

    -- fill engine: data return
    if pipe[LATENCY-1].valid then
      for b : lane_byte do
        for k : 0..COPY_LENGTH-1 do
          if k < needed(head) then
            s := source_of(head, k);
            if (s < LENGTH & pipe[LATENCY-1].previous & s / BYTES = pipe[LATENCY-1].word & s % BYTES = b) |
               (s >= LENGTH & !pipe[LATENCY-1].previous & (s - LENGTH) / BYTES = pipe[LATENCY-1].word & (s - LENGTH) % BYTES = b) then
              captured[k] := pipe[LATENCY-1].data[b];
            endif;
          endif;
        endfor;
      endfor;
    endif;

    -- fill engine: emit
    emit := false;
    if state = E_RUN & read_next = needed(head) & credits > 0 then
      emit := true;
      for k : 0..LATENCY-1 do
        if pipe[k].valid then
          emit := false;
        endif;
      endfor;
    endif;
    if emit then
      w := head.dest / BYTES + emit_next;
      last_word := (head.dest + COPY_LENGTH - 1) / BYTES;
      emit_fill.word := w;
      for b : lane_byte do
        i := w * BYTES + b;
        if i >= head.dest & i < head.dest + COPY_LENGTH then
          emit_fill.mask[b] := true;
          emit_fill.data[b] := captured[(i - head.dest) % needed(head)];
        else
          emit_fill.mask[b] := false;
          emit_fill.data[b] := 0;
        endif;
      endfor;
      emit_fill.last := w = last_word;
      if USE_WRITTEN & w >= written then
        error "fill write to a word the copier will write again";
      endif;
      fills[fill_count] := emit_fill;
      fill_count := fill_count + 1;
      outstanding[outstanding_count] := w;
      outstanding_count := outstanding_count + 1;
      credits := credits - 1;
      emit_next := emit_next + 1;
      if w = last_word then
        state := E_DONE;
        head_tag := tag;
        undefine captured;
        undefine head;
        read_next := 0;
        emit_next := 0;
      endif;
    endif;

    -- fill engine: pipeline advance and issue
    for k : 1..LATENCY-1 do
      new_pipe[k] := pipe[k-1];
    endfor;
    issue := false;
    if state = E_RUN & read_next < needed(head) then
      s := source_of(head, read_next);
      issue_prev := s < LENGTH;
      if issue_prev then
        issue_word := s / BYTES;
      else
        issue_word := (s - LENGTH) / BYTES;
      endif;
      issue := !lose & !(USE_RAW_WAIT & !issue_prev & in_outstanding(issue_word));
    endif;
    if issue then
      new_pipe[0].valid    := true;
      new_pipe[0].previous := issue_prev;
      new_pipe[0].word     := issue_word;
      undefine new_pipe[0].data;
      -- one read covers every needed byte of its word
      i := read_next;
      while i < needed(head) & (source_of(head, i) < LENGTH) = issue_prev &
            ((issue_prev & source_of(head, i) / BYTES = issue_word) |
             (!issue_prev & (source_of(head, i) - LENGTH) / BYTES = issue_word)) do
        i := i + 1;
      endwhile;
      read_next := i;
    else
      new_pipe[0].valid := false;
      undefine new_pipe[0].previous;
      undefine new_pipe[0].word;
      undefine new_pipe[0].data;
    endif;
    for k : 0..LATENCY-1 do
      if !new_pipe[k].valid then
        undefine new_pipe[k].previous;
        undefine new_pipe[k].word;
        undefine new_pipe[k].data;
      endif;
    endfor;
    pipe := new_pipe;

    -- fill engine: head capture and wait
    if state = E_WAIT & head_ready() then
      state := E_RUN;
      read_next := 0;
      emit_next := 0;
    endif;
    if (state = E_IDLE | (state = E_DONE & head_tag != tag)) & queue_count > 0 then
      state := E_WAIT;
      head := queue[0];
      head_tag := tag;
      undefine captured;
    elsif state = E_DONE & queue_count = 0 then
      state := E_IDLE;
      undefine head_tag;
    endif;

    -- credits come back one cycle after the write
    if credit_return then
      credits := credits + 1;
      for o : 0..CREDITS-1 do
        if o + 1 < outstanding_count then
          outstanding[o] := outstanding[o+1];
        endif;
      endfor;
      undefine outstanding[outstanding_count - 1];
      outstanding_count := outstanding_count - 1;
    endif;
    credit_return := credit_now;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Start state and checks
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine ref;
  produced       := 0;
  token_left     := 0;
  undefine token_distance;
  token_queued   := false;
  undefine part;
  part_count     := 0;
  part_flushed   := false;
  copier_valid   := false;
  undefine copier_word;
  undefine copier_data;
  copier_whole   := false;
  written        := 0;
  for w : word_t do
    for b : lane_byte do
      bank[w][b] := 0;
    endfor;
  endfor;
  undefine queue;
  queue_count    := 0;
  tag            := 0;
  undefine fills;
  fill_count     := 0;
  rmw_read       := false;
  undefine rmw_data;
  credit_return  := false;
  state          := E_IDLE;
  undefine head;
  undefine head_tag;
  undefine captured;
  read_next      := 0;
  emit_next      := 0;
  for k : 0..LATENCY-1 do
    pipe[k].valid := false;
  endfor;
  undefine outstanding;
  outstanding_count := 0;
  credits        := CREDITS;
end;

invariant "credits match writes in flight"
  credits + outstanding_count = CREDITS;

invariant "final chunk equals its reference"
  (produced = LENGTH & queue_count = 0 & fill_count = 0 & !copier_valid & part_count = 0 & state = E_IDLE)
  -> forall w : word_t do forall b : lane_byte do bank[w][b] = ref[w * BYTES + b] endforall endforall;

assume "chunk not finished"
  !(produced = LENGTH & queue_count = 0 & fill_count = 0 & !copier_valid & part_count = 0 & state = E_IDLE);
