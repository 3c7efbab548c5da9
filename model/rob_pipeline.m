-- Search, park and re-dispatch pipeline

const
  TAG_COUNT: 3;
  ENTRY_COUNT: 2;
  LINE_COUNT: 2;

type
  Tag: 0..TAG_COUNT-1;
  Entry: 0..ENTRY_COUNT-1;
  Line: 0..LINE_COUNT-1;
  Kind: enum { READ, ATOMIC };
  AckSet: 0..(1 << ENTRY_COUNT) - 1;
  Flags: array [Entry] of boolean;

  TagState: record
    used: boolean;
    parked: boolean;
    wait: Entry;
    redispatch: boolean;
    line: Line;
    kind: Kind;
    must: Flags;
  end;

  TrackerEntry: record
    valid: boolean;
    line: Line;
    acked: boolean;
  end;

  Stage: record
    valid: boolean;
    tag: Tag;
  end;

  SearchStage: record
    valid: boolean;
    tag: Tag;
    flags: Flags;
  end;

var
  tags: array [Tag] of TagState;
  tracker: array [Entry] of TrackerEntry;
  release: Flags;
  fetch: Stage;
  s1: Stage;
  s2: SearchStage;
  quiet: boolean;

-- Common functions

function in_set(set: AckSet; e: Entry): boolean;
begin
  return ((set >> e) & 1) = 1;
end;

function free_tag(): boolean;
begin
  return exists t: Tag do !tags[t].used end;
end;

function free_entry(): boolean;
begin
  return exists e: Entry do !tracker[e].valid end;
end;

-- Flags S2 acts on in this cycle, with the release mask of the cycle applied
function live_flag(e: Entry): boolean;
begin
  return s2.flags[e] & !release[e];
end;

function s2_flagged(): boolean;
begin
  return exists e: Entry do live_flag(e) end;
end;

-- S2 leaves by parking or dispatching; an atomic with flags and a full queue hold it.
function s2_moves(full: boolean): boolean;
begin
  if !s2.valid then return true; endif;
  if s2_flagged() then return tags[s2.tag].kind = READ; endif;
  return !full;
end;

function s1_moves(full: boolean): boolean;
begin
  return !s1.valid | s2_moves(full);
end;

function fetch_moves(full: boolean): boolean;
begin
  return !fetch.valid | s1_moves(full);
end;

procedure clear_tag(t: Tag);
begin
  tags[t].used := false;
  tags[t].parked := false;
  tags[t].redispatch := false;
  undefine tags[t].wait;
  undefine tags[t].line;
  undefine tags[t].kind;
  for e: Entry do tags[t].must[e] := false; endfor;
end;

procedure clear_entry(e: Entry);
begin
  tracker[e].valid := false;
  undefine tracker[e].line;
  undefine tracker[e].acked;
end;

startstate "idle"
begin
  for t: Tag do clear_tag(t); endfor;
  for e: Entry do clear_entry(e); release[e] := false; endfor;
  fetch.valid := false;
  undefine fetch.tag;
  s1.valid := false;
  undefine s1.tag;
  s2.valid := false;
  undefine s2.tag;
  for e: Entry do undefine s2.flags[e]; endfor;
  quiet := false;
end;

-- One clk_port edge. The inputs are the host request (none, or a read or an atomic to
-- one of the lines), the first beat of a writeback (none, or its line plus one), the
-- acknowledges taken into the release register, a full command queue and a completion
-- read that takes the tag-table port.
ruleset request: 0..2 * LINE_COUNT; writeback: 0..LINE_COUNT; acks: AckSet;
        full: boolean; stolen: boolean do
  rule "edge"
    -- Skip input combinations that change nothing.
    (!full | (s2.valid & !s2_flagged()))
    & (!stolen | (exists t: Tag do tags[t].redispatch end))
    -- The host offers only while ready, which follows from registers.
    & (request = 0 | (!quiet & free_tag() & !fetch.valid & s1_moves(full)))
    & (writeback = 0 | (!quiet & free_entry()))
    & forall e: Entry do in_set(acks, e) -> (tracker[e].valid & !tracker[e].acked) end
  ==>
  var next_s2: SearchStage;
      next_s1: Stage;
      next_fetch: Stage;
      park_tag: Tag;
      park_entry: Entry;
      parking: boolean;
      chosen: Tag;
      new_entry: Entry;
      s2_go: boolean;
      s1_go: boolean;
      fetch_go: boolean;
  begin
    s2_go := s2_moves(full);
    s1_go := s1_moves(full);
    fetch_go := fetch_moves(full);
    parking := false;
    for e := ENTRY_COUNT - 1 to 0 by -1 do
      if !tracker[e].valid then new_entry := e; endif;
    endfor;

    -- Decide in S2
    next_s2 := s2;
    if s2.valid then
      for e: Entry do next_s2.flags[e] := live_flag(e); endfor;
      if s2_flagged() & tags[s2.tag].kind = READ then
        parking := true;
        park_tag := s2.tag;
        for e := ENTRY_COUNT - 1 to 0 by -1 do
          if live_flag(e) then park_entry := e; endif;
        endfor;
        next_s2.valid := false;
      elsif !s2_flagged() & !full then
        for e: Entry do
          assert !tags[s2.tag].must[e] "dispatched ahead of an earlier writeback to its line";
        endfor;
        clear_tag(s2.tag);
        next_s2.valid := false;
      endif;
    endif;

    -- Search in S1
    next_s1 := s1;
    if s1.valid & s2_go then
      next_s2.valid := true;
      next_s2.tag := s1.tag;
      for e: Entry do
        next_s2.flags[e] := tracker[e].valid & tracker[e].line = tags[s1.tag].line & !release[e];
      endfor;
      next_s1.valid := false;
    endif;
    if !next_s2.valid then
      undefine next_s2.tag;
      for e: Entry do undefine next_s2.flags[e]; endfor;
    endif;

    -- Move the re-dispatched tag from the tag-table read into S1
    next_fetch := fetch;
    if fetch.valid & s1_go then
      next_s1.valid := true;
      next_s1.tag := fetch.tag;
      next_fetch.valid := false;
    endif;

    -- Pick the lowest woken tag for a tag-table read
    if fetch_go & !stolen & exists t: Tag do tags[t].redispatch end then
      for t := TAG_COUNT - 1 to 0 by -1 do
        if tags[t].redispatch then chosen := t; endif;
      endfor;
      tags[chosen].redispatch := false;
      next_fetch.valid := true;
      next_fetch.tag := chosen;
    endif;
    if !next_fetch.valid then undefine next_fetch.tag; endif;

    -- Release the entries of the held mask and wake their parked tags
    for e: Entry do
      if release[e] then
        clear_entry(e);
        for t: Tag do
          if tags[t].parked & tags[t].wait = e then
            tags[t].parked := false;
            undefine tags[t].wait;
            tags[t].redispatch := true;
          endif;
        endfor;
      endif;
    endfor;

    if parking then
      tags[park_tag].parked := true;
      tags[park_tag].wait := park_entry;
    endif;

    -- Take the acknowledges into the release register
    for e: Entry do
      release[e] := in_set(acks, e);
      if release[e] then
        tracker[e].acked := true;
        for t: Tag do tags[t].must[e] := false; endfor;
      endif;
    endfor;

    -- Take a writeback into the lowest entry that was free in this cycle
    if writeback != 0 then
      tracker[new_entry].valid := true;
      tracker[new_entry].line := writeback - 1;
      tracker[new_entry].acked := false;
    endif;

    -- Take a request into S1
    if request != 0 then
      for t := TAG_COUNT - 1 to 0 by -1 do
        if !tags[t].used then chosen := t; endif;
      endfor;
      tags[chosen].used := true;
      tags[chosen].line := (request - 1) % LINE_COUNT;
      tags[chosen].kind := (request <= LINE_COUNT ? READ : ATOMIC);
      for e: Entry do
        tags[chosen].must[e] := tracker[e].valid & tracker[e].line = tags[chosen].line & !tracker[e].acked;
      endfor;
      next_s1.valid := true;
      next_s1.tag := chosen;
    endif;
    if !next_s1.valid then undefine next_s1.tag; endif;

    s2 := next_s2;
    s1 := next_s1;
    fetch := next_fetch;
  end;
end;

-- Let the checker see runs in which no new request or writeback comes.
rule "stop traffic"
  !quiet
==>
begin
  quiet := true;
end;

-- Checks

invariant "a parked tag waits on an entry that is still held"
  forall t: Tag do
    tags[t].parked -> tracker[tags[t].wait].valid
  end;

invariant "a tag is in one place"
  forall t: Tag do
    (tags[t].parked -> !tags[t].redispatch)
    & ((s1.valid & s1.tag = t) -> (tags[t].used & !tags[t].parked & !tags[t].redispatch))
    & ((s2.valid & s2.tag = t) -> (tags[t].used & !tags[t].parked & !tags[t].redispatch))
    & ((fetch.valid & fetch.tag = t) -> (tags[t].used & !tags[t].parked & !tags[t].redispatch))
  end
  & !(s1.valid & s2.valid & s1.tag = s2.tag)
  & !(s1.valid & fetch.valid & s1.tag = fetch.tag)
  & !(s2.valid & fetch.valid & s2.tag = fetch.tag);

liveness "every request is dispatched and every entry is freed"
  forall t: Tag do !tags[t].used end
  & forall e: Entry do !tracker[e].valid end;
