-- Palletjack-DIR ring stop reset model

const
  -- 0 gives release 1.0's DONE and CLEAR phases, which leave while the own reset is held
  DONE_STEP : 1;
  CLEAR_HOLD : 1;

  -- Pointer values at power-up, the first N of the Gray sequence 00, 01, 11, 10
  POWER_UP_VALUES : 4;

  -- clk edges between two ring_clk edges
  CLK_EDGES_MIN : 3;
  CLK_EDGES_MAX : 5;

  -- ring_clk edges between two clk edges
  RING_EDGES_MAX : 1;

  -- Minimum low time of either reset at the pin, and the reset synchronizer
  RESET_CLK_CYCLES : 32;
  RESET_RING_CYCLES : 8;
  SYNC_EDGES : 2;

type
  side_t : enum { CORE, RING };

  -- Prefix the phases, because clear is a Murphi keyword
  phase_t : enum { PHASE_RUN, PHASE_STOP, PHASE_CLEAR, PHASE_DONE };
  gray_t : 0..3;
  power_up_t : 0..POWER_UP_VALUES-1;
  edge_count_t : 0..RESET_CLK_CYCLES + SYNC_EDGES;

  handshake_t : record
    state : phase_t;
    cleared : boolean;
    far_stage1 : phase_t;
    far_stage2 : phase_t;
    reset : boolean;
    edges : edge_count_t;
  end;

  fifo_t : record
    write_gray : gray_t;
    read_gray : gray_t;
    write_stage1 : gray_t;
    write_stage2 : gray_t;
    skewed : boolean;
  end;

var
  sides : array [side_t] of handshake_t;

  -- Index the FIFOs by writing side, so fifos[RING] is the request FIFO
  fifos : array [side_t] of fifo_t;

  clk_edges_in_row : 0..CLK_EDGES_MAX;
  ring_edges_in_row : 0..RING_EDGES_MAX;

-- Sides and clocks

function far(s : side_t) : side_t;
begin
  if s = CORE then
    return RING;
  endif;
  return CORE;
end;

function gray_of(value : power_up_t) : gray_t;
begin
  switch value
  case 0: return 0;
  case 1: return 1;
  case 2: return 3;
  case 3: return 2;
  endswitch;
end;

-- Minimum low time of either reset in cycles of a side's clock
function reset_cycles(s : side_t) : edge_count_t;
begin
  if s = CORE then
    return RESET_CLK_CYCLES;
  endif;
  return RESET_RING_CYCLES;
end;

-- Handshake outputs

function far_stopped(s : side_t) : boolean;
begin
  return sides[s].far_stage2 = PHASE_STOP | sides[s].far_stage2 = PHASE_CLEAR;
end;

function far_cleared(s : side_t) : boolean;
begin
  return sides[s].far_stage2 = PHASE_CLEAR | sides[s].far_stage2 = PHASE_DONE;
end;

function clear_now(s : side_t) : boolean;
begin
  return sides[s].state = PHASE_STOP & far_stopped(s) & !sides[s].cleared;
end;

function clear_pointers(s : side_t) : boolean;
begin
  return clear_now(s) | (sides[s].reset & sides[s].state = PHASE_CLEAR);
end;

function running(s : side_t) : boolean;
begin
  return !sides[s].reset &
         (sides[s].state = PHASE_RUN | sides[s].state = PHASE_DONE | (sides[s].state = PHASE_CLEAR & far_cleared(s)));
end;

function next_state(s : side_t) : phase_t;
var far_phase : phase_t;
    reset : boolean;
begin
  far_phase := sides[s].far_stage2;
  reset := sides[s].reset;
  switch sides[s].state
  case PHASE_RUN:
    if far_phase = PHASE_STOP | far_phase = PHASE_CLEAR | (reset & far_phase = PHASE_RUN) then
      return PHASE_STOP;
    endif;
  case PHASE_STOP:
    if far_stopped(s) & sides[s].cleared then
      return PHASE_CLEAR;
    endif;
  case PHASE_CLEAR:
    if CLEAR_HOLD = 1 & (far_cleared(s) | far_phase = PHASE_RUN) & !reset then
      return PHASE_DONE;
    endif;
    if CLEAR_HOLD = 0 & ((far_cleared(s) & !reset) | far_phase = PHASE_RUN) then
      return PHASE_DONE;
    endif;
  case PHASE_DONE:
    if far_phase = PHASE_DONE | far_phase = PHASE_RUN | far_phase = PHASE_STOP | (DONE_STEP = 1 & reset) then
      return PHASE_RUN;
    endif;
  endswitch;
  return sides[s].state;
end;

-- Reader's synchronizer

-- Let the first stage take any mix of old and new bits after a clear from 11, the one
-- pointer change that moves two bits. Every other change moves one bit, and the order of
-- the two clock edges already gives the old or the new value.
function captures(s : side_t; sample : gray_t) : boolean;
begin
  if sides[s].reset then
    return sample = 0;
  endif;
  return fifos[far(s)].skewed | sample = fifos[far(s)].write_gray;
end;

-- One edge of a side's clock

procedure clock_edge(s : side_t; sample : gray_t);
var clearing : boolean;
    state : phase_t;
begin
  clearing := clear_pointers(s);
  state := next_state(s);

  -- Step the cleared flag
  if sides[s].state = PHASE_STOP then
    if clear_now(s) then
      sides[s].cleared := true;
    endif;
  else
    sides[s].cleared := false;
  endif;

  -- Step the phase and sample the far phase
  sides[s].state := state;
  sides[s].far_stage2 := sides[s].far_stage1;
  sides[s].far_stage1 := sides[far(s)].state;

  -- Clear the write pointer of the own FIFO and the read pointer of the far one
  if clearing then
    if fifos[s].write_gray = 3 then
      fifos[s].skewed := true;
    endif;
    fifos[s].write_gray := 0;
    fifos[far(s)].read_gray := 0;
  endif;

  -- Sample the far write pointer, or clear both stages in reset
  if sides[s].reset then
    fifos[far(s)].write_stage2 := 0;
  else
    fifos[far(s)].write_stage2 := fifos[far(s)].write_stage1;
  endif;
  fifos[far(s)].write_stage1 := sample;
  fifos[far(s)].skewed := false;

  if sides[s].edges < reset_cycles(s) + SYNC_EDGES then
    sides[s].edges := sides[s].edges + 1;
  endif;
end;

-- Power-up

-- The pointer synchronizers start undefined. Each is cleared by its own domain's reset on
-- the first edge, and a read of an undefined value fails the run.
ruleset core_state : phase_t; core_cleared : boolean; core_far1 : phase_t; core_far2 : phase_t;
        ring_state : phase_t; ring_cleared : boolean; ring_far1 : phase_t; ring_far2 : phase_t;
        request_write : power_up_t; request_read : power_up_t;
        response_write : power_up_t; response_read : power_up_t do
  startstate "power up"
  begin
    undefine sides;
    undefine fifos;

    sides[CORE].state := core_state;
    sides[CORE].cleared := core_cleared;
    sides[CORE].far_stage1 := core_far1;
    sides[CORE].far_stage2 := core_far2;
    sides[RING].state := ring_state;
    sides[RING].cleared := ring_cleared;
    sides[RING].far_stage1 := ring_far1;
    sides[RING].far_stage2 := ring_far2;

    fifos[RING].write_gray := gray_of(request_write);
    fifos[RING].read_gray := gray_of(request_read);
    fifos[CORE].write_gray := gray_of(response_write);
    fifos[CORE].read_gray := gray_of(response_read);

    for s : side_t do
      sides[s].reset := true;
      sides[s].edges := 0;
      fifos[s].skewed := false;
    endfor;

    clk_edges_in_row := 0;
    ring_edges_in_row := 0;
  end;
endruleset;

-- Clocks

-- Fire each edge once for every value that the reader's first pointer stage can capture
ruleset sample : gray_t do
  rule "clk edge"
    clk_edges_in_row < CLK_EDGES_MAX & captures(CORE, sample)
  ==>
  begin
    clock_edge(CORE, sample);
    clk_edges_in_row := clk_edges_in_row + 1;
    ring_edges_in_row := 0;
  end;

  -- Let the first ring_clk edge come after any number of clk edges, because the two
  -- clocks start in any phase
  rule "ring_clk edge"
    (clk_edges_in_row >= CLK_EDGES_MIN | sides[RING].edges = 0) &
    ring_edges_in_row < RING_EDGES_MAX & captures(RING, sample)
  ==>
  begin
    clock_edge(RING, sample);
    ring_edges_in_row := ring_edges_in_row + 1;
    clk_edges_in_row := 0;
  end;
endruleset;

-- Resets

-- A synchronized reset ends two own edges after the pin, and the pin was held for the
-- minimum counted in both clocks
ruleset s : side_t do
  rule "reset ends"
    sides[s].reset &
    sides[s].edges >= reset_cycles(s) + SYNC_EDGES &
    sides[far(s)].edges >= reset_cycles(far(s))
  ==>
  begin
    sides[s].reset := false;
  end;
endruleset;

-- Checks

invariant "no reader takes a frame that nobody sent"
  forall s : side_t do
    running(s) -> fifos[far(s)].read_gray = fifos[far(s)].write_stage2
  endforall;

invariant "no pointer is cleared while the far side runs"
  forall s : side_t do
    (clear_pointers(s) & running(far(s))) -> (fifos[s].write_gray = 0 & fifos[far(s)].read_gray = 0)
  endforall;

-- Check every state after the later release, so a side that stops again also fails
invariant "both sides run once both resets have ended"
  (!sides[CORE].reset & !sides[RING].reset) -> (running(CORE) & running(RING));

cover "the core reset ends first"
  !sides[CORE].reset & sides[RING].reset;

cover "the ring reset ends first"
  sides[CORE].reset & !sides[RING].reset;

cover "a clear moves two pointer bits"
  POWER_UP_VALUES < 3 | exists s : side_t do fifos[s].skewed endexists;
