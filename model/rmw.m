-- ============================================================================
-- rmw.m : RMW pipeline of one macro, cycle by cycle
-- ============================================================================

const
  ROWS           : 2;
  BYTES          : 2;
  LIMIT          : 2;      -- stands for the 8-bit saturation at 127
  LLR_MAX        : 1;

  -- Design switches
  WRITE_THROUGH  : true;   -- redirect port-B readers of the row port A writes
  USE_W2         : true;   -- second history entry in the bypass
  SHIFT_ON_WRITE : false;  -- history shifts on RMW writes only
  READOUT_GAP    : 0;      -- 0: readout may take port B in any cycle, 3: one in four

type
  row_t    : 0..ROWS-1;
  byte_t   : 0..BYTES-1;
  value_t  : -LIMIT..LIMIT;
  llr_t    : -LLR_MAX..LLR_MAX;
  sum_t    : -LIMIT-LLR_MAX..LIMIT+LLR_MAX;
  gap_t    : 0..3;
  wait_t   : 0..4;
  port_t   : enum { port_b, port_a };

  -- Only row 0 byte 0 carries a value. The pipeline treats rows and bytes
  -- alike, so a wrong sum on any byte has a mirror image on this one.
  -- data: SRAM output pin in S2, DOUT_B or DOUT_A register in S3
  -- expect: reference sum, fixed when the add entered S1
  op_t : record
    valid  : boolean;
    row    : row_t;
    byte   : byte_t;
    llr    : llr_t;
    port   : port_t;
    data   : value_t;
    expect : value_t;
  end;

  write_t : record
    valid : boolean;
    row   : row_t;
    byte  : byte_t;
    value : value_t;
  end;

  clear_t : record
    valid : boolean;
    row   : row_t;
  end;

var
  memory    : value_t;
  reference : value_t;

  -- RMW stages
  s1        : op_t;
  s2        : op_t;
  s3        : op_t;
  s4        : write_t;
  w1        : write_t;
  w2        : write_t;

  -- readout spacing
  quiet     : gap_t;
  s1_wait   : wait_t;

  engine    : clear_t;

-- ============================================================================
-- Functions
-- ============================================================================

function watched(row : row_t; byte : byte_t) : boolean;
begin
  return row = 0 & byte = 0;
end;

function saturate(sum : sum_t) : value_t;
begin
  if sum > LIMIT then
    return LIMIT;
  elsif sum < -LIMIT then
    return -LIMIT;
  end;
  return sum;
end;

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_write(var write : write_t);
begin
  undefine write;
  write.valid := false;
end;

function hits(write : write_t; row : row_t; byte : byte_t) : boolean;
begin
  return write.valid & write.row = row & write.byte = byte;
end;

function row_busy(row : row_t) : boolean;
begin
  return (s1.valid & s1.row = row) | (s2.valid & s2.row = row) |
         (s3.valid & s3.row = row) | (s4.valid & s4.row = row);
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- take:   the macro FIFO offers an add to S1
-- read:   the readout is in R2 on this macro
-- start:  the clear engine receives one row to clear
ruleset take : boolean; row : row_t; byte : byte_t; llr : llr_t;
        read : boolean; read_row : row_t;
        start : boolean; clear_row : row_t do
  rule "cycle"
    (take | (row = 0 & byte = 0 & llr = 0)) &
    (!take | (watched(row, byte) & llr != 0) | (!watched(row, byte) & llr = 0)) &
    (read | read_row = 0) & (start | clear_row = 0) &
    (!read | READOUT_GAP = 0 | quiet >= READOUT_GAP) &
    (!start | (!engine.valid & !row_busy(clear_row))) &
    (!take | ((!engine.valid | engine.row != row) &
              (!start | clear_row != row)))
  ==>
  var
    a_write       : boolean;
    a_clear       : boolean;
    a_row         : row_t;
    a_value       : value_t;
    read_redirect : boolean;
    read_port_b   : boolean;
    s1_go         : boolean;
    s1_redirect   : boolean;
    s1_port_b     : boolean;
    old           : value_t;
    next_s4       : write_t;
  begin
    -- port A: S4 write, else clear write
    a_write := s4.valid | engine.valid;
    a_clear := !s4.valid & engine.valid;
    undefine a_row;
    a_value := memory;
    if s4.valid then
      a_row := s4.row;
      if watched(s4.row, s4.byte) then
        a_value := s4.value;
      end;
    elsif engine.valid then
      a_row := engine.row;
      if engine.row = 0 then
        a_value := 0;
      end;
    end;

    -- readout R2 and S1 on port B
    read_redirect := WRITE_THROUGH & read & a_write & a_row = read_row;
    read_port_b   := read & !read_redirect;
    s1_go         := s1.valid & !read_port_b;
    s1_redirect   := WRITE_THROUGH & s1_go & a_write & a_row = s1.row;
    s1_port_b     := s1_go & !s1_redirect;

    assert !(read_port_b & s1_port_b) "two port B readers";
    if a_write & ((read_port_b & read_row = a_row) |
                  (s1_port_b & s1.row = a_row)) then
      error "port B reads the row port A writes";
    end;

    -- S3 add with bypass
    clear_write(next_s4);
    if s3.valid then
      next_s4.valid := true;
      next_s4.row   := s3.row;
      next_s4.byte  := s3.byte;
      if watched(s3.row, s3.byte) then
        old := s3.data;
        if WRITE_THROUGH & !SHIFT_ON_WRITE & hits(w2, s3.row, s3.byte) then
          assert w2.value = s3.data "W2 differs from DOUT_A";
        end;
        if USE_W2 & hits(w2, s3.row, s3.byte) then
          old := w2.value;
        end;
        if hits(w1, s3.row, s3.byte) then
          old := w1.value;
        end;
        if hits(s4, s3.row, s3.byte) then
          old := s4.value;
        end;
        next_s4.value := saturate(old + s3.llr);
        assert next_s4.value = s3.expect "written sum differs from reference";
      end;
    end;

    -- history
    if SHIFT_ON_WRITE then
      if s4.valid then
        if USE_W2 then
          w2 := w1;
        end;
        w1 := s4;
      end;
    else
      if USE_W2 then
        w2 := w1;
      end;
      w1 := s4;
    end;
    s4 := next_s4;

    -- DOUT register into S3
    s3 := s2;

    -- SRAM edge, S1 into S2
    if s1_go then
      s2 := s1;
      if s1_redirect then
        s2.port := port_a;
        if watched(s1.row, s1.byte) then
          s2.data := a_value;
        end;
      else
        s2.port := port_b;
        if watched(s1.row, s1.byte) then
          s2.data := memory;
        end;
      end;
      clear_op(s1);
    else
      clear_op(s2);
    end;
    memory := a_value;

    -- readout spacing
    if READOUT_GAP > 0 then
      if read then
        quiet := 0;
      elsif quiet < 3 then
        quiet := quiet + 1;
      end;
      if s1.valid then
        s1_wait := s1_wait + 1;
        assert s1_wait <= 1 "S1 held more than one cycle";
      else
        s1_wait := 0;
      end;
    end;

    -- new add into S1
    if take & !s1.valid then
      s1.valid := true;
      s1.row   := row;
      s1.byte  := byte;
      if watched(row, byte) then
        s1.llr    := llr;
        s1.expect := saturate(reference + llr);
        reference := s1.expect;
      end;
    end;

    -- clear engine
    if a_clear then
      engine.valid := false;
      undefine engine.row;
    end;
    if start then
      engine.valid := true;
      engine.row   := clear_row;
      if clear_row = 0 then
        reference := 0;
      end;
    end;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate
begin
  memory    := 0;
  reference := 0;
  clear_op(s1);
  clear_op(s2);
  clear_op(s3);
  clear_write(s4);
  clear_write(w1);
  clear_write(w2);
  if READOUT_GAP > 0 then
    quiet   := 3;
    s1_wait := 0;
  else
    undefine quiet;
    undefine s1_wait;
  end;
  engine.valid := false;
  undefine engine.row;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "SRAM matches reference when idle"
  row_busy(0) | (engine.valid & engine.row = 0) | memory = reference;

liveness "pipeline drains"
  !s1.valid & !s2.valid & !s3.valid & !s4.valid & !engine.valid;
