-- one rule firing is one core cycle. a header id stands for the
-- coefficient values of that header.
const
  LAYERS : 2;
  WORDS : 2;
  IDS : 4;
  REPEAT_BIT : true;
  WRITE_WINS : true;
  SPLIT_READ : false;

type
  layer_t : 0..LAYERS-1;
  word_t : 0..WORDS-1;
  bit_t : 0..1;
  id_t : 0..IDS-1;
  step_t : 0..LAYERS*WORDS+LAYERS+1;
  event_t : enum { NONE, GOOD, GOOD_REPEAT, BAD };
  tag_t : record
    valid : boolean;
    bb : bit_t;
    id : id_t;
  end;

var
  -- header decode
  tx_bit : array [layer_t] of bit_t;
  next_id : array [layer_t] of id_t;
  header_seen : array [layer_t] of boolean;
  owed : array [layer_t] of tag_t;
  coef : array [layer_t] of array [bit_t] of array [word_t] of id_t;
  pending : array [layer_t] of tag_t;

  -- frame setup engine and frame state
  busy : boolean;
  step : step_t;
  frame_tag : array [layer_t] of tag_t;
  latched : array [layer_t] of array [word_t] of id_t;
  grad : array [layer_t] of id_t;
  delta : array [layer_t] of id_t;

-- engine steps after the take
function read_step(l : layer_t; w : word_t) : step_t;
begin
  if SPLIT_READ then
    return 1 + l * WORDS + w;
  else
    return 0;
  endif;
end;

function last_read(l : layer_t) : step_t;
begin
  return read_step(l, WORDS - 1);
end;

function pair_step() : step_t;
begin
  return LAYERS * WORDS + 1;
end;

function delta_step(l : layer_t) : step_t;
begin
  return LAYERS * WORDS + 2 + l;
end;

function last_step() : step_t;
begin
  return LAYERS * WORDS + LAYERS + 1;
end;

procedure clear_tag(var t : tag_t);
begin
  t.valid := false;
  undefine t.bb;
  undefine t.id;
end;

procedure check_frame();
begin
  for l : layer_t do
    if frame_tag[l].valid then
      for w : word_t do
        assert latched[l][w] = frame_tag[l].id "data: torn coefficient set";
      end;
      assert grad[l] = frame_tag[l].id "data: gradient from another header";
      assert delta[l] = frame_tag[l].id "data: shadow offset from another header";
    endif;
  end;
end;

startstate
begin
  for l : layer_t do
    tx_bit[l] := 0;
    next_id[l] := 0;
    header_seen[l] := false;
    clear_tag(owed[l]);
    clear_tag(pending[l]);
    clear_tag(frame_tag[l]);
    undefine latched[l];
    undefine grad[l];
    undefine delta[l];
  end;
  undefine coef;
  busy := false;
  undefine step;
end;

ruleset setup : boolean; e0 : event_t; e1 : event_t do
  rule "cycle"
    (setup -> !busy) &
    ((e0 = GOOD_REPEAT | e1 = GOOD_REPEAT) -> REPEAT_BIT) &
    (e0 != NONE -> !header_seen[0]) &
    (e1 != NONE -> !header_seen[1])
  ==>
  var
    event : array [layer_t] of event_t;
    bb : bit_t;
    result : tag_t;
  begin
    event[0] := e0;
    event[1] := e1;

    -- take, on the pending tags at the start of the cycle
    if setup then
      for l : layer_t do
        assert pending[l].valid = owed[l].valid &
               (pending[l].valid -> pending[l].id = owed[l].id)
          "order: the frame does not take the newest header";
        frame_tag[l] := pending[l];
        clear_tag(owed[l]);
        undefine latched[l];
        undefine grad[l];
        undefine delta[l];
      end;
      busy := true;
      step := 0;
    endif;

    -- engine step, reading the sets before this cycle's writes
    if busy then
      for l : layer_t do
        if frame_tag[l].valid then
          for w : word_t do
            if step = read_step(l, w) then
              latched[l][w] := coef[l][frame_tag[l].bb][w];
            endif;
          end;
        endif;
      end;
      if step = pair_step() then
        for l : layer_t do
          if frame_tag[l].valid then
            grad[l] := latched[l][0];
          endif;
        end;
      endif;
      for l : layer_t do
        if step = delta_step(l) & frame_tag[l].valid then
          delta[l] := latched[l][WORDS - 1];
        endif;
      end;
      if step = last_step() then
        check_frame();
        busy := false;
        undefine step;
      else
        step := step + 1;
      endif;
    endif;

    -- header decode at the end of the header line
    for l : layer_t do
      if setup then
        clear_tag(pending[l]);
      endif;
      if event[l] != NONE then
        if event[l] != GOOD_REPEAT then
          tx_bit[l] := 1 - tx_bit[l];
        endif;
        bb := tx_bit[l];
        if event[l] = BAD then
          clear_tag(result);
        else
          assert !(busy & frame_tag[l].valid & frame_tag[l].bb = bb & step <= last_read(l)) "ownership: header writes the set under setup";
          for w : word_t do
            coef[l][bb][w] := next_id[l];
          end;
          result.valid := true;
          result.bb := bb;
          result.id := next_id[l];
        endif;
        if WRITE_WINS | !setup then
          pending[l] := result;
        endif;
        owed[l] := result;
        next_id[l] := (next_id[l] + 1) % IDS;
      endif;
    end;

    -- one header per layer and frame period
    if setup then
      for l : layer_t do
        header_seen[l] := event[l] != NONE;
      end;
    else
      for l : layer_t do
        header_seen[l] := header_seen[l] | event[l] != NONE;
      end;
    endif;
  end;
end;
