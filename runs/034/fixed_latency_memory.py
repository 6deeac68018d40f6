#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fixed_latency_memory.py : run 034, the bench memory with a fixed read latency
# ----------------------------------------------------------------------------
# Writes a copy of tb/tnr_tb_memory.sv in which +noc_latency=L returns every
# read's last R beat L cycles after its AR, earliest deadline first and as
# late as the other reads allow, with AR, AW, W and B prompt. Without the
# plusarg the copy behaves as the original.

import sys

# ============================================================================
# Edits
# ============================================================================

FIELDS = """\
  int          fixed_latency   = -1;
  int          order_id [1024];
  longint      order_accepted [1024];
  int          order_head      = 0;
  int          order_count     = 0;

  initial void'($value$plusargs("noc_latency=%d", fixed_latency));

"""

# Every read has the same latency, so deadlines follow AR order. A beat is
# sent only when some deadline leaves no spare cycle, always the oldest
# read's, and only the oldest read can be part sent.
CHOICE = """\
        choice = -1;
        if (fixed_latency >= 0) begin
          bit due_now;
          due_now = 0;
          for (int k = 0; k < order_count; k++) begin
            longint slots;
            slots = order_accepted[(order_head + k) % 1024] + fixed_latency - cycle;
            if (slots > 4 * order_count)
              break;
            if (longint'(4 * (k + 1) - read_queue[order_id[order_head]][0].sent) >= slots)
              due_now = 1;
          end
          if (due_now)
            choice = order_id[order_head];
        end else
"""

PUSH = """\
        order_id[(order_head + order_count) % 1024]       = int'(arid);
        order_accepted[(order_head + order_count) % 1024] = cycle;
        order_count++;
"""

POP = """\
          if (fixed_latency >= 0) begin
            if (order_count == 0 || order_id[order_head] != int'(rid))
              fail("read completed out of AR order");
            order_head = (order_head + 1) % 1024;
            order_count--;
          end
"""

EDITS = [
    ("  int unsigned random_state    = 32'h1234_5678;\n", None, FIELDS),
    ("        read_queue[arid].push_back(burst);\n", None, PUSH),
    ("          void'(read_queue[rid].pop_front());\n", None, POP),
    ("        choice = -1;\n", "        choice = -1;\n", CHOICE),
    ("response.due   = cycle + (b_delay_max != 0",
     "response.due   = cycle + (fixed_latency < 0 && b_delay_max != 0", None),
    ("arready <= !chance(arready_gap_pct);",
     "arready <= fixed_latency >= 0 || !chance(arready_gap_pct);", None),
    ("awready <= !chance(awready_gap_pct);",
     "awready <= fixed_latency >= 0 || !chance(awready_gap_pct);", None),
    ("wready  <= !chance(wready_gap_pct) &&",
     "wready  <= (fixed_latency >= 0 || !chance(wready_gap_pct)) &&", None),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: fixed_latency_memory.py tb/tnr_tb_memory.sv OUTPUT")
    text = open(sys.argv[1]).read()
    for anchor, replacement, added in EDITS:
        if text.count(anchor) != 1:
            sys.exit(f"fixed_latency_memory.py: '{anchor.strip()}' is not found once")
        if replacement is None:
            text = text.replace(anchor, anchor + added)
        elif added is None:
            text = text.replace(anchor, replacement)
        else:
            text = text.replace(anchor, added)
    with open(sys.argv[2], "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
