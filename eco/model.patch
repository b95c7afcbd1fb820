Release 2.1 reference model change, applied by make to the copy of the
model under build/ (patch -p1 from the project's root), before the copy
writes its own cases; model/ itself stays as frozen.
- auriga_ubd: each of the four event counters holds at 0xFFFF instead of
  wrapping (COUNTER_MAX). The model has no ID register.
- make_cases: counts.hex gets an eighth line, the COUNT_REPORTS value,
  which the release 2.1 bench compares in place of the number of report
  words on the fourth line.
--- a/model/auriga_ubd.py
+++ b/model/auriga_ubd.py
@@ -27,6 +27,7 @@
 FRAME_CYCLES   = 64
 FRAME_MASK     = (1 << 24) - 1
 QUEUE_DEPTH    = 4
+COUNTER_MAX    = 0xFFFF
 
 REG_CTRL       = 0x004
 REG_BIN_THRESH = 0x00C
@@ -339,6 +340,10 @@
 
     counts["unconfirmed"] = sum(1 for c in captures if c.confirmed is False)
     counts["reports"] = len(reports)
+
+    # counters hold at 0xFFFF
+    counts = {name: min(value, COUNTER_MAX) for name, value in counts.items()}
+
     pending = [c for c in captures if c.confirmed is None or (c.confirmed and c.done_cycle is None)]
     return Result(bins=front.bins, events=front.events, captures=captures, reports=reports, counts=counts,
                   pending=pending, decisions=decisions)
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -579,7 +579,10 @@
     write_lines(os.path.join(folder, "reports.hex"), ("%016x" % word for word in words))
     counts = (len(samples), len(outcome.writes), len(result.bins), len(words), result.counts["dropped"],
               result.counts["unconfirmed"], result.counts["starts"])
-    write_lines(os.path.join(folder, "counts.hex"), ("%08x" % value for value in counts))
+    # COUNT_REPORTS goes on an eighth line, because it holds at 0xFFFF while
+    # the fourth line counts every report word
+    registers = counts + (result.counts["reports"],)
+    write_lines(os.path.join(folder, "counts.hex"), ("%08x" % value for value in registers))
     return counts
 
 
