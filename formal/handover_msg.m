-- the rule guards allow only the orderings that the alignment window
-- leaves open between link and core events
const
  FRAMES : 4;
  WINDOW : true;
  REPEAT_BIT : true;
  CLEAR_STORE : true;
  STAGE_HEADER : true;

type
  frame_t : 0..FRAMES-1;
  bit_t : 0..1;
  tag_t : record
    valid : boolean;
    bb : bit_t;
  end;
  link_phase_t : enum { L_TOP, L_HEADER, L_GAP, L_LINE, L_TAIL };
  core_phase_t : enum { C_WAIT, C_SETUP, C_FRAME };

var
  -- link transmitter and receiver
  lf : frame_t;
  lphase : link_phase_t;
  tx_bit : bit_t;
  locked : boolean;
  header_live : boolean;
  header_good : boolean;
  header_bb : bit_t;
  line_live : boolean;
  link_tag : tag_t;

  -- core
  cf : frame_t;
  cphase : core_phase_t;
  coef : array [bit_t] of frame_t;
  pending : tag_t;
  pending_frame : frame_t;
  frame_tag : tag_t;
  latched : frame_t;
  slot_valid : boolean;
  slot_tag : tag_t;
  slot_frame : frame_t;
  shown : boolean;

function same_tag(a : tag_t; b : tag_t) : boolean;
begin
  return a.valid = b.valid & (a.valid -> a.bb = b.bb);
end;

function next(f : frame_t) : frame_t;
begin
  return (f + 1) % FRAMES;
end;

procedure clear_tag(var t : tag_t);
begin
  t.valid := false;
  undefine t.bb;
end;

procedure clear_slot();
begin
  slot_valid := false;
  undefine slot_tag;
  undefine slot_frame;
end;

procedure write_set(b : bit_t);
begin
  assert !(cphase = C_SETUP & frame_tag.valid & frame_tag.bb = b) "ownership: header writes the set under setup";
  coef[b] := lf;
end;

-- the header of the link frame may arrive now
function header_open() : boolean;
begin
  if WINDOW then
    return (cf = lf & cphase = C_WAIT) | (next(cf) = lf & cphase = C_FRAME);
  else
    return cf = lf | (next(cf) = lf & cphase = C_FRAME);
  endif;
end;

-- the core may start the frame setup now
function setup_open() : boolean;
begin
  if WINDOW then
    return lf = cf & lphase = L_GAP;
  else
    return lf = cf & (lphase = L_TOP | lphase = L_HEADER | lphase = L_GAP);
  endif;
end;

startstate
begin
  lf := 0;
  lphase := L_TOP;
  tx_bit := 0;
  locked := true;
  header_live := false;
  undefine header_good;
  undefine header_bb;
  line_live := false;
  clear_tag(link_tag);

  cf := 0;
  cphase := C_WAIT;
  undefine coef;
  clear_tag(pending);
  undefine pending_frame;
  clear_tag(frame_tag);
  undefine latched;
  clear_slot();
  shown := false;
end;

-- link lock

rule "drop"
  locked
==>
begin
  locked := false;
  clear_tag(link_tag);
  if header_live then
    header_live := false;
    undefine header_good;
    undefine header_bb;
  endif;
  if line_live then
    line_live := false;
    clear_slot();
  endif;
end;

-- the receiver is in lock again from the next line start
rule "relock"
  !locked
==>
begin
  locked := true;
end;

-- link frame

ruleset repeat : boolean do
  rule "frame start"
    lphase = L_TAIL & (repeat -> REPEAT_BIT)
  ==>
  begin
    lf := next(lf);
    lphase := L_TOP;
    if !repeat then
      tx_bit := 1 - tx_bit;
    endif;
    clear_tag(link_tag);
  end;
end;

ruleset good : boolean; flip : bit_t do
  rule "header start"
    lphase = L_TOP & header_open() & (good -> flip = 0)
  ==>
  begin
    lphase := L_HEADER;
    if locked then
      header_live := true;
      header_good := good;
      header_bb := (tx_bit + flip) % 2;
      if !STAGE_HEADER then
        write_set(header_bb);
      endif;
    endif;
  end;
end;

rule "header lost"
  lphase = L_TOP & header_open()
==>
begin
  lphase := L_GAP;
end;

rule "header end"
  lphase = L_HEADER & header_open()
==>
begin
  lphase := L_GAP;
  if header_live then
    if header_good then
      if STAGE_HEADER then
        write_set(header_bb);
      endif;
      pending.valid := true;
      pending.bb := header_bb;
      pending_frame := lf;
      link_tag.valid := true;
      link_tag.bb := header_bb;
    else
      clear_tag(pending);
      undefine pending_frame;
    endif;
    header_live := false;
    undefine header_good;
    undefine header_bb;
  endif;
end;

rule "line start"
  lphase = L_GAP & cf = lf & cphase = C_FRAME
==>
begin
  lphase := L_LINE;
  if locked then
    line_live := true;
    slot_valid := true;
    slot_tag := link_tag;
    slot_frame := lf;
  endif;
end;

rule "line end"
  lphase = L_LINE
==>
begin
  lphase := L_TAIL;
  line_live := false;
end;

-- core

rule "setup start"
  cphase = C_WAIT & setup_open()
==>
begin
  cphase := C_SETUP;
  frame_tag := pending;
  clear_tag(pending);
  undefine pending_frame;
  if CLEAR_STORE then
    clear_slot();
  endif;
end;

rule "setup end"
  cphase = C_SETUP & (WINDOW -> lphase = L_GAP)
==>
begin
  cphase := C_FRAME;
  if frame_tag.valid then
    latched := coef[frame_tag.bb];
  endif;
end;

-- the last active line of the output frame, then the frame ends
rule "line read"
  cphase = C_FRAME &
  ((lf = cf & (lphase = L_LINE | lphase = L_TAIL)) | (lf = next(cf) & lphase != L_LINE & lphase != L_TAIL))
==>
begin
  shown := frame_tag.valid & slot_valid & same_tag(slot_tag, frame_tag);
  if shown then
    assert slot_frame = cf "data: line of another frame";
    assert latched = cf "data: coefficients of another frame";
  endif;
  cf := next(cf);
  cphase := C_WAIT;
  clear_tag(frame_tag);
  undefine latched;
end;

invariant "link within one frame of the core"
  lf = cf | lf = next(cf) | (cf = next(lf) & (lphase = L_LINE | lphase = L_TAIL));

liveness "layer returns"
  shown;
