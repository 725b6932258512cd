const
  LANES : 8;                            -- 8 or 4
  BUG_NO_BANK : false;                  -- hit compare on the address alone
  BUG_NO_D2 : false;                    -- forwarding window without D2

  GROUPS : LANES / 4;                   -- pixels per beat
  BEATS : 16 / LANES;                   -- beats per quad
  ADDRESSES : 2;
  VALUES : 2;
  CLEAR_VALUE : 0;

type
  bank_t : 0..1;
  address_t : 0..ADDRESSES - 1;
  value_t : 0..VALUES - 1;
  group_t : 0..GROUPS - 1;
  beat_index_t : 0..BEATS - 1;
  tag_t : enum { CLEARED, WRITTEN };

  pixel_t : record
    bank : bank_t;
    address : address_t;
    writes : boolean;                   -- the beat changes this pixel
    tag : tag_t;                        -- tag read at S1, then the tag result
    word : value_t;                     -- SRAM read data, S2 and T
    hit_u : boolean;                    -- hit flags registered at S2
    hit_w : boolean;
    hit_d1 : boolean;
    value : value_t;                    -- operand from T, result from U
  end;

  flags_t : array [group_t] of boolean;
  values_t : array [group_t] of value_t;

  beat_t : record
    valid : boolean;
    index : beat_index_t;
    pixel : array [group_t] of pixel_t;
  end;

var
  s1 : beat_t;
  s2 : beat_t;
  t : beat_t;
  u : beat_t;
  u_reg : beat_t;
  d1 : beat_t;
  d2 : beat_t;

  sram : array [bank_t] of array [address_t] of value_t;
  tag : array [bank_t] of array [address_t] of tag_t;

  -- quad source
  source_busy : boolean;
  source_index : beat_index_t;

  -- reference and order check
  reference : array [bank_t] of array [address_t] of value_t;
  reference_tag : array [bank_t] of array [address_t] of tag_t;
  reference_index : beat_index_t;
  retire_index : beat_index_t;

-- PIXEL MAP

function pixel_bank(index : beat_index_t; group : group_t) : bank_t;
begin
  if LANES = 8 then
    return group;
  else
    return index % 2;
  end;
end;

function pixel_address(index : beat_index_t; group : group_t) : address_t;
begin
  if LANES = 8 then
    return index;
  else
    return index / 2;
  end;
end;

function same_pixel(a : pixel_t; b : pixel_t) : boolean;
begin
  if BUG_NO_BANK then
    return a.address = b.address;
  else
    return a.address = b.address & a.bank = b.bank;
  end;
end;

procedure clear_beat(var b : beat_t);
begin
  undefine b;
  b.valid := false;
end;

function pipeline_empty() : boolean;
begin
  return !source_busy & !s1.valid & !s2.valid & !t.valid & !u.valid
       & !u_reg.valid & !d1.valid & !d2.valid;
end;

-- ONE CLOCK CYCLE

function collision(g : group_t) : boolean;
begin
  return s1.valid & u_reg.valid & u_reg.pixel[g].writes
       & u_reg.pixel[g].bank = s1.pixel[g].bank
       & u_reg.pixel[g].address = s1.pixel[g].address;
end;

procedure cycle(start : boolean; writes : flags_t; collision_value : values_t);
var
  next_s2 : beat_t;
  next_t : beat_t;
  next_u : beat_t;
  next_u_reg : beat_t;
  p : pixel_t;
  b : bank_t;
  a : address_t;
begin
  -- D2 retires in order
  if d2.valid then
    assert d2.index = retire_index "beat retired out of order";
    retire_index := (retire_index + 1) % BEATS;
  end;

  -- U: update, checked against the reference, which applies beats in issue order
  next_u_reg := u;
  if u.valid then
    assert u.index = reference_index "beat reached U out of order";
    reference_index := (reference_index + 1) % BEATS;
    for g : group_t do
      p := u.pixel[g];
      b := p.bank;
      a := p.address;
      p.writes := writes[g];
      if p.writes then
        p.value := (p.value + 1) % VALUES;
        p.tag := WRITTEN;
        reference[b][a] := (reference[b][a] + 1) % VALUES;
        reference_tag[b][a] := WRITTEN;
      end;
      assert p.value = reference[b][a] "U result differs from the sequential reference";
      assert p.tag = reference_tag[b][a] "U tag differs from the sequential reference";
      next_u_reg.pixel[g] := p;
    end;
  end;

  -- T: operand select, youngest hit first
  next_u := t;
  if t.valid then
    for g : group_t do
      p := t.pixel[g];

      -- the beat one cycle ahead has no forward path
      if u.valid then
        for h : group_t do
          assert !(u.pixel[h].address = p.address & u.pixel[h].bank = p.bank)
            "beat one cycle ahead holds the same pixel";
        end;
      end;

      if p.hit_u then
        p.value := u_reg.pixel[g].value;
        p.tag := u_reg.pixel[g].tag;
      elsif p.hit_w then
        p.value := d1.pixel[g].value;
        p.tag := d1.pixel[g].tag;
      elsif p.hit_d1 & !BUG_NO_D2 then
        p.value := d2.pixel[g].value;
        p.tag := d2.pixel[g].tag;
      elsif p.tag = CLEARED then
        p.value := CLEAR_VALUE;
      else
        p.value := p.word;
      end;

      undefine p.word;
      undefine p.hit_u;
      undefine p.hit_w;
      undefine p.hit_d1;
      next_u.pixel[g] := p;
    end;
  end;

  -- S2: hit flags against the beats in U, W and D1
  next_t := s2;
  if s2.valid then
    for g : group_t do
      p := s2.pixel[g];
      p.hit_u := u.valid & same_pixel(p, u.pixel[g]);
      p.hit_w := u_reg.valid & same_pixel(p, u_reg.pixel[g]);
      p.hit_d1 := d1.valid & same_pixel(p, d1.pixel[g]);
      next_t.pixel[g] := p;
    end;
  end;

  -- S1: tag read, SRAM read on the edge that lands the write from the U register
  next_s2 := s1;
  if s1.valid then
    for g : group_t do
      p := s1.pixel[g];
      b := p.bank;
      a := p.address;
      p.tag := tag[b][a];
      if collision(g) then
        p.word := collision_value[g];
      elsif isundefined(sram[b][a]) then
        undefine p.word;
      else
        p.word := sram[b][a];
      end;
      next_s2.pixel[g] := p;
    end;
  end;

  -- W: SRAM and tag write from the U register
  if u_reg.valid then
    for g : group_t do
      if u_reg.pixel[g].writes then
        b := u_reg.pixel[g].bank;
        a := u_reg.pixel[g].address;
        sram[b][a] := u_reg.pixel[g].value;
        tag[b][a] := WRITTEN;
      end;
    end;
  end;

  -- shift, D1 and D2 keep only what T forwards
  d2 := d1;
  d1 := u_reg;
  if d1.valid then
    for g : group_t do
      undefine d1.pixel[g].writes;
    end;
  end;
  u_reg := next_u_reg;
  u := next_u;
  t := next_t;
  s2 := next_s2;

  -- quad source, beats in a fixed order
  clear_beat(s1);
  if source_busy | start then
    s1.valid := true;
    s1.index := source_index;
    for g : group_t do
      s1.pixel[g].bank := pixel_bank(source_index, g);
      s1.pixel[g].address := pixel_address(source_index, g);
    end;
    if source_index = BEATS - 1 then
      source_busy := false;
      source_index := 0;
    else
      source_busy := true;
      source_index := source_index + 1;
    end;
  end;
end;

-- START

startstate "reset"
  clear_beat(s1);
  clear_beat(s2);
  clear_beat(t);
  clear_beat(u);
  clear_beat(u_reg);
  clear_beat(d1);
  clear_beat(d2);
  undefine sram;
  for b : bank_t do
    for a : address_t do
      tag[b][a] := CLEARED;
      reference[b][a] := CLEAR_VALUE;
      reference_tag[b][a] := CLEARED;
    end;
  end;
  source_busy := false;
  source_index := 0;
  reference_index := 0;
  retire_index := 0;
end;

-- RULES

-- A new quad may start whenever the source is idle, so any number of idle cycles
-- separates quads. Whether a beat changes a pixel is known only after the tests
-- at T, so it is chosen when the beat reaches U. A collision read returns any value.
ruleset start : boolean; w0 : boolean; w1 : boolean; g0 : value_t; g1 : value_t do
  rule "cycle"
    (!start | !source_busy)
    & (u.valid | (!w0 & !w1))
    & (GROUPS = 2 | !w1)
    & (g0 = 0 | collision(0))
    & (g1 = 0 | (GROUPS = 2 & collision(GROUPS - 1)))
  ==>
  var
    writes : flags_t;
    collision_value : values_t;
  begin
    writes[0] := w0;
    collision_value[0] := g0;
    if GROUPS = 2 then
      writes[1] := w1;
      collision_value[1] := g1;
    end;
    cycle(start, writes, collision_value);
  end;
end;

-- CLEAR after drain sets every tag to cleared and leaves stale words in the macros,
-- which the model undefines, so that any use of one is an error
rule "clear"
  pipeline_empty()
==>
begin
  undefine sram;
  for b : bank_t do
    for a : address_t do
      tag[b][a] := CLEARED;
      reference[b][a] := CLEAR_VALUE;
      reference_tag[b][a] := CLEARED;
    end;
  end;
end;

-- PROPERTIES

invariant "drained planes match the reference"
  pipeline_empty() ->
    forall b : bank_t do forall a : address_t do
      tag[b][a] = reference_tag[b][a]
      & (tag[b][a] = CLEARED -> reference[b][a] = CLEAR_VALUE)
      & (tag[b][a] = WRITTEN -> sram[b][a] = reference[b][a])
    end end;

liveness "pipeline drains"
  pipeline_empty();
