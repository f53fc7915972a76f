-- Engine start queue

const
  WINDOW_ROWS : 32;
  OUTPUT_DELAY : 31;
  START_SPACING : 8;
  QUEUE_DEPTH : 4;
  TAG_ROWS : 32;
  POP_BEFORE_PUSH : true;

type
  Row : 0 .. WINDOW_ROWS - 1;
  Tag : 0 .. TAG_ROWS - 1;
  QueueIndex : 0 .. QUEUE_DEPTH - 1;
  QueueCount : 0 .. QUEUE_DEPTH;

  StageEntry : record
    valid : boolean;
    row : Row;
    start : boolean;
    output_read : boolean;
  end;

var
  input_stage : StageEntry;
  read_stage : StageEntry;
  queue : array [QueueIndex] of Tag;
  queue_count : QueueCount;
  next_row : Row;
  rows_seen : 0 .. OUTPUT_DELAY;
  rows_since_start : 0 .. START_SPACING;
  start_seen : boolean;

  -- Checker's record of the start rows in the window
  start_row : array [Row] of boolean;

function earlier_row(row : Row; distance : Row) : Row;
begin
  return (row + WINDOW_ROWS - distance) % WINDOW_ROWS;
end;

function start_allowed() : boolean;
begin
  return !start_seen | rows_since_start + 1 >= START_SPACING;
end;

procedure clear_stage(var entry : StageEntry);
begin
  undefine entry;
  entry.valid := false;
end;

startstate
begin
  clear_stage(input_stage);
  clear_stage(read_stage);
  undefine queue;
  queue_count := 0;
  next_row := 0;
  rows_seen := 0;
  rows_since_start := 0;
  start_seen := false;
  for row : Row do
    start_row[row] := false;
  end;
end;

ruleset arrive : boolean; start : boolean do
  rule "clock"
    !start | arrive & start_allowed()
  ==>
  var
    output_row : Row;
    out_start : boolean;
    count_before_pop : QueueCount;
  begin
    count_before_pop := queue_count;

    -- Pop the head at the output read of its row
    if read_stage.valid & read_stage.output_read then
      output_row := earlier_row(read_stage.row, OUTPUT_DELAY);
      out_start := queue_count > 0 & queue[0] = output_row % TAG_ROWS;
      if out_start then
        for index : QueueIndex do
          if index + 1 < queue_count then
            queue[index] := queue[index + 1];
          end;
        end;
        undefine queue[queue_count - 1];
        queue_count := queue_count - 1;
      end;
      assert "out_start missing on a start row" out_start | !start_row[output_row];
      assert "out_start on a row that is no start" !out_start | start_row[output_row];
      start_row[output_row] := false;
      if out_start & count_before_pop = QUEUE_DEPTH & input_stage.valid & input_stage.start then
        cover "push and pop with a full queue" true;
      end;
    end;

    -- Push the mark of a start row at E0
    if input_stage.valid then
      start_row[input_stage.row] := input_stage.start;
    end;
    if input_stage.valid & input_stage.start then
      if POP_BEFORE_PUSH then
        assert "start queue overflow" queue_count < QUEUE_DEPTH;
      else
        -- A queue that tests for full before the pop
        assert "start queue overflow" count_before_pop < QUEUE_DEPTH;
      end;
      queue[queue_count] := input_stage.row % TAG_ROWS;
      queue_count := queue_count + 1;
    end;

    -- Advance to E1
    read_stage := input_stage;
    if read_stage.valid then
      undefine read_stage.start;
    end;

    -- Accept a row at E0
    clear_stage(input_stage);
    if arrive then
      input_stage.valid := true;
      input_stage.row := next_row;
      input_stage.start := start;
      input_stage.output_read := rows_seen = OUTPUT_DELAY;
      if start then
        start_seen := true;
        rows_since_start := 0;
      elsif rows_since_start < START_SPACING then
        rows_since_start := rows_since_start + 1;
      end;
      if rows_seen < OUTPUT_DELAY then
        rows_seen := rows_seen + 1;
      end;
      next_row := (next_row + 1) % WINDOW_ROWS;
    end;
  end;
end;
