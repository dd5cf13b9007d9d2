diff -ruN a/model/gctx_model.py b/model/gctx_model.py
--- a/model/gctx_model.py	2026-12-21 01:44:46.707001455 +0000
+++ b/model/gctx_model.py	2026-12-21 01:44:46.710506907 +0000
@@ -215,3 +215,76 @@
 
 # Every group adds a header and at least one register, so no first beat waits for more groups.
 SAVE_START_LIMIT = max(first_request_cycles(start, True, FILL_GROUPS) for start in SAVE_START_DELAY)
+
+
+# drain skip mask (release 1.1)
+STAGES = 12
+SKIP_ALL = (1 << STAGES) - 1
+DRAIN_SKIP_ADDRESS = 0x02C
+TURN_AROUND = 2
+
+
+def drain_order(mask):
+    """Return the stages that a drain under `mask` requests, in order."""
+    return [stage for stage in range(STAGES) if not mask >> stage & 1]
+
+
+def next_stage(mask, stage):
+    """Return the first stage after `stage` that `mask` does not skip, or None."""
+    return next((later for later in drain_order(mask) if later > stage), None)
+
+
+def last_stage(mask):
+    """Return the stage whose acknowledge completes the drain, or None when every stage is skipped."""
+    order = drain_order(mask)
+    return order[-1] if order else None
+
+
+def held_requests(mask):
+    return ~mask & SKIP_ALL
+
+
+def command_start(held, held_mask, skip):
+    """Return how a SAVE or RESTORE starts ("drain" or "held"), or None when it is refused."""
+    skip &= SKIP_ALL
+    if held:
+        return "held" if held_mask == skip else None
+    return "held" if skip == SKIP_ALL else "drain"
+
+
+def ack_judged(stage, request, register_mask, command_mask=None):
+    """Return whether an acknowledge edge is judged.
+
+    `request` is the request that the edge is judged against, and the masks are the two copies in
+    the cycle after the edge is sampled, with `command_mask` None while no command copy is in force.
+    """
+    if request:
+        return True
+    skipped = register_mask | (command_mask or 0)
+    return not skipped >> stage & 1
+
+
+@dataclass
+class DrainState:
+    skip: int = 0
+    held: bool = False
+    mask: int = 0
+
+    def requests(self):
+        return held_requests(self.mask) if self.held else 0
+
+    def command(self):
+        """Take a SAVE or RESTORE whose drain completes and return its start, or None when refused."""
+        start = command_start(self.held, self.mask, self.skip)
+        if start is not None:
+            self.held = True
+            self.mask = self.skip & SKIP_ALL
+        return start
+
+    def release(self):
+        """Drop the requests, as RELEASE, the end of a restore and rst_n do."""
+        self.held = False
+        self.mask = 0
+
+    def control_reset(self):
+        self.skip = 0
diff -ruN a/murphi/drain.m b/murphi/drain.m
--- a/murphi/drain.m	2026-12-21 01:44:46.725208495 +0000
+++ b/murphi/drain.m	2026-12-21 01:44:46.729460272 +0000
@@ -3,6 +3,7 @@
 const
   STAGES : 3;
   PATTERNS : 8;
+  ALL_SKIPPED : 7;
   WAIT_LIMIT : 3;
 
   -- Judge an acknowledge edge against the request as the stage saw it. A
@@ -11,15 +12,17 @@
   JUDGE_DELAY : 2;
 
   COUNT_LEVEL : false;
+  WALK_SKIPPED : false;
 
 type
   stage_t : 0..STAGES - 1;
+  slot_t : 0..STAGES;
   pattern_t : 0..PATTERNS - 1;
   levels_t : array [stage_t] of boolean;
   phase_t : enum { IDLE, WAIT, DRAIN, RUN };
   command_t : enum { NONE, SAVE, RESTORE, RESTORE_EMPTY, CLEAR_BITMAP, RELEASE };
   work_t : enum { SAVING, RESTORING, RESTORING_EMPTY, CLEARING };
-  fault_t : enum { GOOD, EARLY, FALL, STUCK };
+  fault_t : enum { GOOD, EARLY, FALL, STUCK, GATED };
 
   sequencer_t : record
     phase : phase_t;
@@ -28,27 +31,35 @@
     current : stage_t;
     advance : boolean;
     request : levels_t;
+    held : boolean;
+    copy_taken : boolean;
+    copy_in_force : boolean;
+    mask : pattern_t;
   end;
 
 var
   sequencer : sequencer_t;
   drain_protocol : boolean;
+  flagged : levels_t;
   request_d1 : levels_t;
   request_d2 : levels_t;
   captured : levels_t;
   previous : levels_t;
 
+  -- control registers
+  skip : pattern_t;
+
   -- stages
   ack : levels_t;
   fault : fault_t;
   faulty : stage_t;
+  gating : boolean;
 
   -- checks
   honest : levels_t;
   honest_captured : levels_t;
   counted : levels_t;
   misbehaved : boolean;
-  since_fault : 0..2;
   since_capture : 0..2;
   calm : boolean;
 
@@ -62,11 +73,6 @@
   return forall i : stage_t do !levels[i] end;
 end;
 
-function all_high(levels : levels_t) : boolean;
-begin
-  return forall i : stage_t do levels[i] end;
-end;
-
 function seen(i : stage_t) : boolean;
 begin
   if JUDGE_DELAY = 2 then
@@ -78,11 +84,54 @@
   end;
 end;
 
+-- Mask copies
+function skips(i : stage_t) : boolean;
+begin
+  return sequencer.copy_taken & bit(sequencer.mask, i);
+end;
+
+function first_from(mask : pattern_t; start : slot_t) : slot_t;
+begin
+  for i : stage_t do
+    if i >= start & !bit(mask, i) then
+      return i;
+    end;
+  end;
+  return STAGES;
+end;
+
+function unjudged(i : stage_t) : boolean;
+begin
+  if seen(i) then return false; end;
+  if bit(skip, i) then return true; end;
+  return sequencer.copy_in_force & bit(sequencer.mask, i);
+end;
+
+-- Only the odd stage's edges depend on the register copy, so the other bits
+-- are dropped after each cycle. Software writes them only in the cycle before
+-- a SAVE or RESTORE, which is the same as writing the mask at any time before.
+function kept(value : pattern_t) : pattern_t;
+begin
+  if fault = GOOD | !bit(value, faulty) then
+    return 0;
+  else
+    return 1 << faulty;
+  end;
+end;
+
+function excused(i : stage_t) : boolean;
+begin
+  return !request_d2[i]
+       & (bit(skip, i) | (sequencer.copy_in_force & bit(sequencer.mask, i)));
+end;
+
 -- Stage behaviour
 function may_move(i : stage_t; level : boolean) : boolean;
 begin
   if level = ack[i] then
     return true;
+  elsif gating & faulty = i & !sequencer.request[i] then
+    return true;
   elsif level then
     return sequencer.request[i] | (fault = EARLY & faulty = i);
   else
@@ -105,12 +154,20 @@
   undefine next.advance;
 end;
 
+procedure end_copy(var next : sequencer_t);
+begin
+  next.copy_taken := false;
+  undefine next.mask;
+end;
+
 procedure drop_requests(var next : sequencer_t);
 begin
   for i : stage_t do
     next.request[i] := false;
     counted[i] := false;
   end;
+  next.held := false;
+  end_copy(next);
 end;
 
 procedure start_work(var next : sequencer_t; work : work_t);
@@ -134,18 +191,22 @@
   switch sequencer.phase
   case IDLE:
   case WAIT:
-    if all_low(captured) then
+    if forall i : stage_t do skips(i) | !captured[i] end then
       assert "drain starts over a raised acknowledge"
-        forall i : stage_t do !ack[i] end | misbehaved;
+        forall i : stage_t do skips(i) | !ack[i] end | misbehaved;
       next.phase := DRAIN;
       undefine next.wait_count;
-      next.current := 0;
+      next.current := first_from(sequencer.mask, 0);
       next.advance := false;
-      next.request[0] := true;
+      next.request[next.current] := true;
       undefine since_capture;
+      cover "drain starts past a skipped stage" next.current != 0;
     elsif sequencer.wait_count = WAIT_LIMIT - 1 then
+      assert "wait timed out with every acknowledge low"
+        exists i : stage_t do !skips(i) & captured[i] end;
       cover "wait times out" true;
       go_idle(next);
+      end_copy(next);
     else
       next.wait_count := sequencer.wait_count + 1;
     end;
@@ -153,14 +214,18 @@
     if sequencer.advance then
       assert "next request later than two cycles after the capture"
         !isundefined(since_capture) & since_capture = 1;
-      if sequencer.current = STAGES - 1 then
+      if WALK_SKIPPED & sequencer.current < STAGES - 1 & skips(sequencer.current + 1) then
+        next.current := sequencer.current + 1;
+      elsif first_from(sequencer.mask, sequencer.current + 1) = STAGES then
+        next.held := true;
         start_work(next, sequencer.work);
       else
-        next.current := sequencer.current + 1;
+        next.current := first_from(sequencer.mask, sequencer.current + 1);
         next.advance := false;
-        next.request[sequencer.current + 1] := true;
+        next.request[next.current] := true;
         assert "request out of pipeline order" counted[sequencer.current];
         undefine since_capture;
+        cover "drain passes over a skipped stage" next.current != sequencer.current + 1;
       end;
     end;
   case RUN:
@@ -177,6 +242,8 @@
         honest_captured[i];
       next.advance := true;
       counted[i] := true;
+    elsif skips(i) then
+      error "skipped stage acknowledged during a drain";
     elsif i < sequencer.current then
       -- a rise again after a fall that was flagged
       assert "rise again without a flagged fall" drain_protocol;
@@ -184,10 +251,11 @@
       error "acknowledge rose ahead of the drain";
     end;
   case IDLE, WAIT, RUN:
-    if all_high(sequencer.request) then
+    if sequencer.held & !skips(i) then
       assert "rise again without a flagged fall" drain_protocol;
     end;
     -- otherwise a late rise of an aborted drain, never counted
+    cover "late rise of a skipped stage while held" sequencer.held & skips(i);
   end;
 end;
 
@@ -195,9 +263,13 @@
 begin
   for i : stage_t do
     if captured[i] != previous[i] then
-      if captured[i] & !seen(i) then
+      if unjudged(i) then
+        cover "acknowledge of a skipped stage left unjudged" true;
+      elsif captured[i] & !seen(i) then
+        flagged[i] := true;
         drain_protocol := true;
       elsif !captured[i] & seen(i) then
+        flagged[i] := true;
         drain_protocol := true;
       elsif captured[i] & !COUNT_LEVEL then
         take_rise(next, i);
@@ -234,14 +306,26 @@
     switch command
     case NONE:
     case SAVE, RESTORE, RESTORE_EMPTY:
-      if all_high(sequencer.request) then
+      if sequencer.held then
+        if sequencer.mask = skip then
+          start_work(next, work_for(command));
+        else
+          cover "command refused under another mask" true;
+        end;
+      elsif !all_low(sequencer.request) then
+        error "idle with part of the requests high";
+      elsif skip = ALL_SKIPPED then
+        cover "command with every stage skipped" true;
+        next.copy_taken := true;
+        next.mask := skip;
+        next.held := true;
         start_work(next, work_for(command));
-      elsif all_low(sequencer.request) then
+      else
+        next.copy_taken := true;
+        next.mask := skip;
         next.phase := WAIT;
         next.work := work_for(command);
         next.wait_count := 0;
-      else
-        error "idle with part of the requests high";
       end;
     case RELEASE:
       drop_requests(next);
@@ -283,8 +367,13 @@
     undefine sequencer.wait_count;
     undefine sequencer.current;
     undefine sequencer.advance;
+    sequencer.held := false;
+    sequencer.copy_taken := false;
+    sequencer.copy_in_force := false;
+    undefine sequencer.mask;
     for i : stage_t do
       sequencer.request[i] := false;
+      flagged[i] := false;
       request_d1[i] := false;
       request_d2[i] := false;
       captured[i] := false;
@@ -295,27 +384,32 @@
       counted[i] := false;
     end;
     drain_protocol := false;
+    skip := 0;
     fault := kind;
     if kind = GOOD then
       undefine faulty;
     else
       faulty := stage;
     end;
+    gating := false;
     misbehaved := false;
-    undefine since_fault;
     undefine since_capture;
     calm := false;
   end;
 end;
 
 -- One clk cycle
+-- Outside IDLE every rejected command leaves the same state, so SAVE stands
+-- for all of them there.
 ruleset pattern : pattern_t; command : command_t; finish : boolean;
         reset : boolean; control_reset : boolean do
   rule "cycle"
-    moves_allowed(pattern)
+    (!finish | (sequencer.phase = RUN & !reset))
+    & (sequencer.phase = IDLE | command = NONE | command = SAVE | command = RELEASE)
     & (command = NONE | (!control_reset & !calm))
-    & (!finish | (sequencer.phase = RUN & !reset))
-    & !(reset & calm)
+    & !((reset | control_reset) & calm)
+    & (skip = kept(skip) | command = SAVE | command = RESTORE | command = RESTORE_EMPTY)
+    & moves_allowed(pattern)
   ==>
   var
     level : levels_t;
@@ -332,6 +426,7 @@
       go_idle(next);
       drop_requests(next);
       cover "command dropped in reset" command != NONE;
+      cover "main reset with a gated stage" gating;
     else
       step(next);
       if finish then
@@ -339,17 +434,35 @@
       end;
       take_command(next, command);
     end;
+    next.copy_in_force := sequencer.copy_taken & next.copy_taken;
+    cover "control reset during a command that skips a gated stage" control_reset & gating;
 
-    -- check the stages
-    if misbehaved & since_fault < 2 then
-      since_fault := since_fault + 1;
-    end;
+    -- check the judge
     for i : stage_t do
-      if (level[i] & !ack[i] & !sequencer.request[i])
-       | (!level[i] & ack[i] & sequencer.request[i]) then
-        if !misbehaved then
-          since_fault := 0;
+      if captured[i] != previous[i] then
+        if fault = GATED & faulty = i & captured[i] & !request_d2[i] then
+          assert "gated stage judged" !flagged[i];
+        elsif captured[i] = request_d2[i] then
+          assert "protocol error only from a misbehaving stage" !flagged[i];
+        elsif excused(i) then
+          assert "skipped stage judged" !flagged[i];
+        else
+          assert "misbehaviour flagged within two cycles" flagged[i];
         end;
+      end;
+      flagged[i] := false;
+    end;
+
+    -- check a refusal under another mask
+    if !reset & sequencer.phase = IDLE & sequencer.held & sequencer.mask != skip
+     & (command = SAVE | command = RESTORE | command = RESTORE_EMPTY) then
+      assert "command taken under another mask"
+        next.phase = IDLE & next.held & next.mask = sequencer.mask;
+    end;
+
+    -- check the stages
+    for i : stage_t do
+      if level[i] != ack[i] & level[i] != sequencer.request[i] & fault != GATED then
         misbehaved := true;
       end;
       honest_captured[i] := honest[i];
@@ -370,31 +483,80 @@
     request_d1 := sequencer.request;
     ack := level;
     sequencer := next;
+    if control_reset then
+      skip := 0;
+    else
+      skip := kept(skip);
+    end;
     assert "requests high after reset" !reset | all_low(sequencer.request);
   end;
 end;
 
+-- Control software
+-- With an odd stage, software writes only 0, that stage's bit or every bit.
+-- Drains under the other masks are checked with good stages.
+ruleset value : pattern_t do
+  rule "write DRAIN_SKIP"
+    !calm & value != skip & skip = kept(skip) & (!gating | bit(value, faulty))
+    & (sequencer.phase = IDLE | value = kept(value))
+    & (fault = GOOD | value = 0 | value = 1 << faulty | value = ALL_SKIPPED)
+  ==>
+  begin
+    cover "mask written while the requests are held" sequencer.held;
+    skip := value;
+  end;
+end;
+
+rule "gate a skipped stage"
+  fault = GATED & !gating & !calm & sequencer.phase = IDLE
+  & bit(skip, faulty) & !sequencer.request[faulty]
+==>
+  gating := true;
+end;
+
 rule "software stops"
-  !calm
+  !calm & (!gating | bit(skip, faulty))
 ==>
   calm := true;
 end;
 
+-- Keep a gated stage skipped in either copy. After ctl_rst_n, software
+-- writes the mask again before the requests of the running command fall.
+assume "gated stage skipped"
+  !gating | bit(skip, faulty) | skips(faulty);
+
 invariant "requests in pipeline order"
-  forall i : stage_t do i = 0 | !sequencer.request[i] | sequencer.request[i - 1] end;
+  forall i : stage_t do
+    !sequencer.request[i]
+    | (sequencer.copy_taken & !bit(sequencer.mask, i)
+       & forall j : stage_t do j >= i | bit(sequencer.mask, j) | sequencer.request[j] end)
+  end;
+
+invariant "held requests follow the command mask"
+  sequencer.phase = DRAIN
+  | forall i : stage_t do
+      sequencer.request[i] = (sequencer.held & !bit(sequencer.mask, i))
+    end;
 
-invariant "requests all or none outside a drain"
-  sequencer.phase = DRAIN | all_low(sequencer.request) | all_high(sequencer.request);
+invariant "every request low when every stage is skipped"
+  !sequencer.copy_taken | sequencer.mask != ALL_SKIPPED
+  | (all_low(sequencer.request) & sequencer.phase != WAIT & sequencer.phase != DRAIN);
+
+invariant "command copy kept exactly while a command drains or holds"
+  sequencer.copy_taken
+    = (sequencer.held | sequencer.phase = WAIT | sequencer.phase = DRAIN);
+
+invariant "gated stage never requested"
+  !gating | !sequencer.request[faulty];
 
 invariant "protocol error only from a misbehaving stage"
   drain_protocol -> misbehaved;
 
-invariant "misbehaviour flagged within two cycles"
-  (misbehaved & !isundefined(since_fault) & since_fault = 2)
-    -> drain_protocol;
-
 liveness "every command ends"
   sequencer.phase = IDLE | (calm & misbehaved);
 
 cover "drain completes" sequencer.phase = RUN & sequencer.work != CLEARING;
+cover "drain completes with a stage skipped"
+  sequencer.phase = RUN & sequencer.work != CLEARING & sequencer.copy_taken
+  & sequencer.mask != 0 & sequencer.mask != ALL_SKIPPED;
 cover "protocol error" drain_protocol;
diff -ruN a/murphi/mutants.txt b/murphi/mutants.txt
--- a/murphi/mutants.txt	2026-12-21 01:44:46.725327495 +0000
+++ b/murphi/mutants.txt	2026-12-21 01:44:46.729353277 +0000
@@ -3,8 +3,19 @@
 judge-current-request  drain   s/  JUDGE_DELAY : 2;/  JUDGE_DELAY : 0;/
 judge-one-cycle-back   drain   s/  JUDGE_DELAY : 2;/  JUDGE_DELAY : 1;/
 judge-stops-in-reset   drain   s/^    take_acknowledges(next);$/    if !reset then take_acknowledges(next); end;/
-check-in-command-cycle drain   s/^        next.wait_count := 0;$/        next.wait_count := 0; if all_low(captured) then next.phase := DRAIN; undefine next.wait_count; next.current := 0; next.advance := false; next.request[0] := true; undefine since_capture; end;/
+check-in-command-cycle drain   s/^        next.wait_count := 0;$/        next.wait_count := 0; if forall i : stage_t do bit(next.mask, i) | !captured[i] end then next.phase := DRAIN; undefine next.wait_count; next.current := first_from(next.mask, 0); next.advance := false; next.request[next.current] := true; undefine since_capture; end;/
 read-row-once          pacing  s/  REREAD : true;/  REREAD : false;/
 occupancy-one-over     pacing  s/  return model_words + candidate.words <= ASSEMBLER_WORDS;/  return model_words + candidate.words <= ASSEMBLER_WORDS + 1;/
 no-credit-for-padding  pacing  s/    needed := needed + 1;/    needed := needed + 0;/
 staging-one-beat       pacing  s/  STAGING_BEATS : 4;/  STAGING_BEATS : 1;/
+wait-over-skipped-stages drain s/^    if forall i : stage_t do skips(i) | !captured\[i\] end then$/    if all_low(captured) then/
+request-skipped-stage  drain   s/^        next.current := first_from(sequencer.mask, sequencer.current + 1);$/        next.current := sequencer.current + 1;/
+walk-skipped-stages    drain   s/  WALK_SKIPPED : false;/  WALK_SKIPPED : true;/
+all-skipped-drains     drain   s/^      elsif skip = ALL_SKIPPED then$/      elsif false then/
+accept-other-mask      drain   s/^        if sequencer.mask = skip then$/        if true then/
+judge-ignores-request  drain   s/^  if seen(i) then return false; end;$/  if false then return false; end;/
+judge-register-copy    drain   s/^  return sequencer.copy_in_force & bit(sequencer.mask, i);$/  return false;/
+judge-command-copy     drain   s/^  if bit(skip, i) then return true; end;$/  if false then return true; end;/
+control-reset-ends-copy drain  s/^      skip := 0;$/      skip := 0; sequencer.copy_in_force := false;/
+reset-keeps-copy       drain   /^    if reset then$/,/^    else$/s/^      drop_requests(next);$/      for i : stage_t do next.request[i] := false; counted[i] := false; end; next.held := false;/
+held-judges-skipped    drain   s/^    if sequencer.held & !skips(i) then$/    if sequencer.held then/
diff -ruN a/tests/test_model_skip.py b/tests/test_model_skip.py
--- a/tests/test_model_skip.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/test_model_skip.py	2026-12-21 01:44:46.721105031 +0000
@@ -0,0 +1,159 @@
+# Drain skip mask tests
+
+import re
+import sys
+from pathlib import Path
+
+import pytest
+
+ROOT = Path(__file__).resolve().parents[1]
+sys.path.insert(0, str(ROOT / "model"))
+
+import gctx_model as model  # noqa: E402
+
+SPEC = ROOT / "doc" / "interface.rst"
+
+
+def test_no_mask_drains_every_stage():
+    assert model.drain_order(0) == list(range(12))
+    assert model.last_stage(0) == 11
+    assert model.held_requests(0) == 0xFFF
+    assert [model.next_stage(0, stage) for stage in range(12)] == list(range(1, 12)) + [None]
+
+
+@pytest.mark.parametrize("mask, order", [
+    (0x001, list(range(1, 12))),
+    (0x800, list(range(11))),
+    (0x012, [0, 2, 3, 5, 6, 7, 8, 9, 10, 11]),
+    (0x7FE, [0, 11]),
+    (0xBFF, [10]),
+    (0xFFF, []),
+])
+def test_order_under_a_mask(mask, order):
+    assert model.drain_order(mask) == order
+    assert model.last_stage(mask) == (order[-1] if order else None)
+    assert model.held_requests(mask) == sum(1 << stage for stage in order)
+
+
+def test_next_stage_passes_over_skipped_stages():
+    mask = 0x012
+    assert model.next_stage(mask, 0) == 2
+    assert model.next_stage(mask, 3) == 5
+    assert model.next_stage(mask, 11) is None
+    assert model.next_stage(0x7FE, 0) == 11
+    assert model.next_stage(0xFFF, 0) is None
+
+
+@pytest.mark.parametrize("held, held_mask, skip, start", [
+    (False, 0, 0, "drain"),
+    (False, 0, 0x0F0, "drain"),
+    (False, 0, 0xFFF, "held"),
+    (False, 0, 0xFFFF, "held"),
+    (True, 0, 0, "held"),
+    (True, 0x0F0, 0x0F0, "held"),
+    (True, 0xFFF, 0xFFF, "held"),
+    (True, 0, 0x0F0, None),
+    (True, 0x0F0, 0, None),
+    (True, 0xFFF, 0, None),
+    (True, 0x0F0, 0xFFF, None),
+])
+def test_command_start(held, held_mask, skip, start):
+    assert model.command_start(held, held_mask, skip) == start
+
+
+def test_no_mask_keeps_release_1_0_starts():
+    assert model.command_start(False, 0, 0) == "drain"
+    assert model.command_start(True, 0, 0) == "held"
+
+
+def test_all_skipped_counts_as_held():
+    drain = model.DrainState(skip=0xFFF)
+    assert drain.command() == "held"
+    assert drain.held
+    assert drain.requests() == 0
+    assert drain.command() == "held"
+
+    drain.skip = 0
+    assert drain.command() is None
+    assert (drain.held, drain.mask, drain.requests()) == (True, 0xFFF, 0)
+
+    drain.release()
+    assert drain.command() == "drain"
+    assert drain.requests() == 0xFFF
+
+
+def test_held_mask_refuses_another_mask():
+    drain = model.DrainState(skip=0x004)
+    assert drain.command() == "drain"
+    assert drain.requests() == 0xFFB
+
+    drain.skip = 0x00C
+    assert drain.command() is None
+    assert drain.requests() == 0xFFB
+
+    drain.skip = 0x004
+    assert drain.command() == "held"
+
+    drain.skip = 0x00C
+    drain.release()
+    assert drain.command() == "drain"
+    assert drain.requests() == 0xFF3
+
+
+def test_control_reset_keeps_the_held_mask():
+    drain = model.DrainState(skip=0x010)
+    assert drain.command() == "drain"
+    drain.control_reset()
+    assert drain.skip == 0
+    assert drain.requests() == 0xFEF
+    assert drain.command() is None
+
+    drain.skip = 0x010
+    assert drain.command() == "held"
+
+
+def test_save_start_when_every_stage_is_skipped():
+    start = model.command_start(False, 0, model.SKIP_ALL)
+    cycles = model.first_request_cycles(start, True, model.FILL_GROUPS)
+    assert cycles == model.SAVE_START_LIMIT == 26
+    assert model.first_request_cycles(start, False, 1) == model.first_request_cycles("held", False, 1)
+
+
+def test_save_start_under_a_mask():
+    start = model.command_start(False, 0, 0x7FF)
+    assert start == "drain"
+    assert model.first_request_cycles(start, True, model.FILL_GROUPS) < model.SAVE_START_LIMIT
+
+
+@pytest.mark.parametrize("requested, register_mask, command_mask, judged", [
+    (True, 0x001, 0x001, True),
+    (False, 0, None, True),
+    (False, 0x001, None, False),
+    (False, 0, 0x001, False),
+    (False, 0x002, 0x004, True),
+    (False, 0, 0, True),
+])
+def test_ack_judged(requested, register_mask, command_mask, judged):
+    assert model.ack_judged(0, requested, register_mask, command_mask) == judged
+
+
+def test_skip_figures_in_spec():
+    spec = SPEC.read_text()
+    register = re.findall(
+        r"\* - (0x[0-9A-F]{3})\s+- DRAIN_SKIP\s+- RW\s+- \(release 1\.1\) \[(\d+):0\] bit i", spec)
+    assert [(int(address, 16), int(top) + 1) for address, top in register] == [
+        (model.DRAIN_SKIP_ADDRESS, model.STAGES)]
+    every = re.findall(r"`DRAIN_SKIP`\s+at\s+(0x[0-9A-F]+)", spec)
+    assert every and all(int(value, 16) == model.SKIP_ALL for value in every)
+    turn = re.findall(r"at rising edge n, the request of the next stage after i that is not skipped "
+                      r"is high from rising edge n\+(\d+) on", re.sub(r"\s+", " ", spec))
+    assert [int(figure) for figure in turn] == [model.TURN_AROUND]
+
+
+def test_all_skipped_save_start_in_spec():
+    spec = re.sub(r"\s+", " ", SPEC.read_text())
+    assert re.search(r"when the requests are already held or the command skips every stage, at the "
+                     r"rising edge that takes the last of the address and data transfers of the "
+                     r"`CTRL` write", spec)
+    stated = re.findall(r"`mem_wr_valid` is high from rising edge n\+(\d+)", spec)
+    assert [int(figure) for figure in stated] == [model.SAVE_START_LIMIT]
