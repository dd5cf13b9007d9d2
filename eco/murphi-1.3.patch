diff -ruN a/murphi/README.rst b/murphi/README.rst
--- a/murphi/README.rst
+++ b/murphi/README.rst
@@ -542,3 +542,204 @@
 
 In release 1.1 ``check-in-command-cycle`` raises the first request that
 the command does not skip, instead of ``drain_req[0]``.
+
+Release 1.3 drain model
+-----------------------
+
+Release 1.3 keeps ``DRAIN_SKIP`` through ``ctl_rst_n`` alone and clears it
+only on a reset of both domains together. The model of release 1.3 is part
+of ``eco/murphi-1.3.patch``, and releases 1.1 and 1.2 keep the model above.
+``make metal-sources`` builds the patched sources, and ``make metal-murphi``
+runs both models and the mutants from the patched folder, with the settings
+above.
+
+.. list-table:: Release 1.3 result with two threads
+   :header-rows: 1
+
+   * - Model
+     - Size
+     - States
+     - Time
+   * - ``drain.m``
+     - 3 stages, masks of 3 bits, wait bound of 3 cycles, at most one
+       misbehaving or gated stage
+     - 939,995
+     - 177 s
+
+The model is the release 1.1 model with these changes.
+
+- The register copy is cleared only in a cycle with both ``rst_n`` and
+  ``ctl_rst_n`` asserted (``clears_mask``), which stands for any overlap of
+  the two synchronized resets. ``ctl_rst_n`` alone and ``rst_n`` alone
+  keep it. ``ctl_rst_n`` alone may come in any cycle, also while a stage is
+  gated and its acknowledge moves, during a command or while idle. With
+  the mask kept, it changes nothing in the drain but stops commands in its
+  cycle.
+- The assumption "gated stage skipped" of release 1.1 is gone. The one
+  assumption left holds only from a reset of both domains with a gated
+  stage until software next writes ``DRAIN_SKIP`` (the variable ``fresh``).
+  In that time every stage is judged, as the interface specification
+  gives, so the gated stage moves only as a good stage may (it never
+  raises its acknowledge, since it is never requested), and states in
+  which a rise of the gated stage is on its way to the judge are
+  discarded. Everywhere else the gated stage's acknowledge may move at
+  every edge at which its request is low, and the check "gated stage
+  judged" holds in every state.
+- Software sends a SAVE or RESTORE only while ``DRAIN_SKIP`` names the
+  gated stage, so it sends none after a reset of both domains before it
+  writes the mask again. Software writes only masks that name the gated
+  stage, as in release 1.1.
+- The checks of the judge read their own register copy and their own "in
+  force" state of the command copy (``reference_skip``,
+  ``reference_copy``), kept as the specification gives them, and no longer
+  the sequencer's. So a sequencer that ends the command copy at
+  ``ctl_rst_n``, keeps the mask through both resets or clears it on
+  ``ctl_rst_n`` alone fails the check on a misbehaving stage that the mask
+  names, not only on the gated stage. In the passing model the copies
+  equal the sequencer's, so they add no states.
+
+.. list-table:: Release 1.3 drain checks, beyond those of release 1.1
+   :header-rows: 1
+
+   * - Check
+     - How it is checked
+   * - Gated stage never judged
+     - No edge of the gated stage is flagged, with ``ctl_rst_n`` alone at
+       any time, ``rst_n`` alone at any time, and commands that start, end
+       or time out in a ``ctl_rst_n``, outside the time between a reset of
+       both domains and the next mask write.
+   * - Mask kept and cleared as specified
+     - An early rise or late fall of a misbehaving stage is flagged unless
+       its request was low and the reference register copy or the command
+       copy skips it. The reference register copy keeps its value through
+       either reset alone and is 0 after a reset of both domains, so a
+       sequencer whose mask differs from it fails "skipped stage judged"
+       or "misbehaviour flagged within two cycles".
+   * - Command copy through ``ctl_rst_n``
+     - The reference command copy is in force from the edge after the
+       command is taken until the requests fall, whatever ``ctl_rst_n``
+       does.
+
+Covers show, with a gated stage, ``ctl_rst_n`` alone during a command that
+skips it and while idle, a command copy that ends in a ``ctl_rst_n`` alone
+(a restore that ends, as in review row D6, and a wait that times out, as in
+row D7), a gated edge left unjudged by the register copy alone, a reset of
+both domains, and the mask written after it. Every cover of release 1.1 is
+still reached.
+
+Beyond what the release 1.1 model leaves out, each reset lasts one cycle
+and a reset of both domains is one cycle with both asserted, so the clear
+at the first ``clk_ctl`` edge after the overlap and the divider forced
+high are not modelled. A ``DRAIN_SKIP`` write is a single step, so a write
+in flight at ``ctl_rst_n`` is either taken or lost, and the edge that
+decides it (``axi_bvalid`` at or before the reset) is left to the
+reference model and the testbench. ``ERROR`` is not cleared by
+``ctl_rst_n``; the checks look at each flagged edge instead. Gated edges
+that are in flight at a reset of both domains are left out by the
+assumption (see the counterexample below). The release 1.1 cuts stay:
+only the odd stage's bit of the register copy is kept between cycles, with
+an odd stage software writes only 0, that stage's bit or 0b111, and a
+gated stage is never ungated.
+
+Release 1.3 counterexamples
+^^^^^^^^^^^^^^^^^^^^^^^^^^^
+
+.. list-table::
+   :header-rows: 1
+
+   * - Found
+     - Rule
+     - Testbench run
+   * - Without the assumption's part on rises in flight: stage 2 is gated
+       with ``DRAIN_SKIP`` at 0b100 and raises its acknowledge in the
+       cycle before a reset of both domains. The capture takes the rise
+       after the mask is cleared, and it is judged with no copy skipping
+       stage 2, so ``DRAIN_PROTOCOL`` is set (mutant
+       ``gated-rise-at-full-reset``).
+     - For the specification: an acknowledge edge that the block samples
+       at or after the ``clk_ctl`` edge that clears ``DRAIN_SKIP`` is
+       judged, also when the stage's flop changed at the overlap edge
+       itself. Whether a change at the overlap edge is judged depends on
+       the ``clk_ctl`` phase, so "write ``DRAIN_SKIP`` before a gated
+       stage's acknowledge moves" should say that the acknowledge is held
+       from the overlap edge on (the second ``clk`` edge after the later
+       reset pin falls). The model assumes this.
+     - Both resets together with the shortest overlap, at both
+       ``ctl_phase`` values, while a gated stage toggles up to and
+       including the overlap edge, and in a second run stops one edge
+       before it. Expect ``DRAIN_SKIP`` to read 0 and, in the second run,
+       no ``DRAIN_PROTOCOL``. The first run shows the edge from which the
+       block judges, and whether the error is recorded depends on how long
+       the control domain stays in reset.
+   * - The release 1.1 rule (mutant ``control-reset-clears-mask``): stage 2
+       is gated with ``DRAIN_SKIP`` at 0b100 while idle and raises its
+       acknowledge, ``ctl_rst_n`` alone clears the mask, and the rise is
+       judged with no copy skipping stage 2. With only gated stages it
+       fails "gated stage judged"; with every kind of stage it first
+       fails "skipped stage judged" on an early stage that the mask names.
+     - The release 1.3 rule, as specified.
+     - ``ctl_rst_n`` alone while idle with a toggling gated stage, and
+       during a restore and a timed-out wait that skip it (rows D6 and
+       D7). Expect ``DRAIN_SKIP`` kept and no ``DRAIN_PROTOCOL``.
+
+The release 1.1 counterexamples (review rows D6 and D7) no longer occur:
+the restore that ends and the wait that times out in a ``ctl_rst_n`` are
+reached, and the gated stage stays unjudged by the register copy. With the
+release 1.1 rule and the release 1.1 assumption put back, the model passes
+when only the gated stage is odd (187,852 states), which is why the
+release 1.1 model could not fail on the rule. With every kind of odd stage
+it now fails, because the checks read the reference copies.
+
+.. list-table:: Broken rules in release 1.3
+   :header-rows: 1
+
+   * - Mutant
+     - Result
+   * - ``count-level-ack``
+     - counted an acknowledge that did not rise while requested
+   * - ``judge-current-request``
+     - counted an acknowledge that did not rise while requested
+   * - ``judge-one-cycle-back``
+     - counted an acknowledge that did not rise while requested
+   * - ``judge-stops-in-reset``
+     - misbehaviour flagged within two cycles
+   * - ``check-in-command-cycle``
+     - next request later than two cycles after the capture
+   * - ``wait-over-skipped-stages``
+     - wait timed out with every acknowledge low
+   * - ``request-skipped-stage``
+     - requests in pipeline order (invariant failed)
+   * - ``walk-skipped-stages``
+     - next request later than two cycles after the capture
+   * - ``all-skipped-drains``
+     - every request low when every stage is skipped (invariant failed)
+   * - ``accept-other-mask``
+     - command taken under another mask
+   * - ``judge-ignores-request``
+     - misbehaviour flagged within two cycles
+   * - ``judge-register-copy``
+     - skipped stage judged
+   * - ``judge-command-copy``
+     - skipped stage judged
+   * - ``control-reset-ends-copy``
+     - skipped stage judged
+   * - ``reset-keeps-copy``
+     - command copy kept exactly while a command drains or holds (invariant
+       failed)
+   * - ``held-judges-skipped``
+     - rise again without a flagged fall
+   * - ``control-reset-clears-mask``
+     - skipped stage judged (the release 1.1 rule)
+   * - ``both-resets-keep-mask``
+     - misbehaviour flagged within two cycles
+   * - ``gated-rise-at-full-reset``
+     - gated stage judged
+
+The pacing mutants give the results of release 1.0. In release 1.3
+``control-reset-ends-copy`` ends the command copy for the cycle after each
+``ctl_rst_n`` alone, since the mask is no longer cleared there. The new
+mutants clear the mask on ``ctl_rst_n`` alone (``control-reset-clears-mask``),
+keep it through both resets (``both-resets-keep-mask``), and drop the
+assumption's part on a gated rise in flight at a reset of both domains
+(``gated-rise-at-full-reset``). The whole ``make metal-murphi`` run, both
+models and 22 mutants, took 7 min 20 s.
diff -ruN a/murphi/drain.m b/murphi/drain.m
--- a/murphi/drain.m
+++ b/murphi/drain.m
@@ -54,6 +54,7 @@
   fault : fault_t;
   faulty : stage_t;
   gating : boolean;
+  fresh : boolean;
 
   -- checks
   honest : levels_t;
@@ -62,6 +63,10 @@
   misbehaved : boolean;
   since_capture : 0..2;
   calm : boolean;
+  -- the register copy and whether the command copy is in force, as the
+  -- specification gives them, for the checks of the judge
+  reference_skip : pattern_t;
+  reference_copy : boolean;
 
 function bit(value : pattern_t; i : stage_t) : boolean;
 begin
@@ -107,6 +112,13 @@
   return sequencer.copy_in_force & bit(sequencer.mask, i);
 end;
 
+-- Release 1.3: DRAIN_SKIP is cleared only by a reset of both domains together,
+-- and ctl_rst_n alone keeps it.
+function clears_mask(reset : boolean; control_reset : boolean) : boolean;
+begin
+  return reset & control_reset;
+end;
+
 -- Only the odd stage's edges depend on the register copy, so the other bits
 -- are dropped after each cycle. Software writes them only in the cycle before
 -- a SAVE or RESTORE, which is the same as writing the mask at any time before.
@@ -122,7 +134,7 @@
 function excused(i : stage_t) : boolean;
 begin
   return !request_d2[i]
-       & (bit(skip, i) | (sequencer.copy_in_force & bit(sequencer.mask, i)));
+       & (bit(reference_skip, i) | (reference_copy & bit(sequencer.mask, i)));
 end;
 
 -- Stage behaviour
@@ -130,7 +142,7 @@
 begin
   if level = ack[i] then
     return true;
-  elsif gating & faulty = i & !sequencer.request[i] then
+  elsif gating & faulty = i & !sequencer.request[i] & !fresh then
     return true;
   elsif level then
     return sequencer.request[i] | (fault = EARLY & faulty = i);
@@ -265,6 +277,8 @@
     if captured[i] != previous[i] then
       if unjudged(i) then
         cover "acknowledge of a skipped stage left unjudged" true;
+        cover "gated stage left unjudged by the register copy alone"
+          fault = GATED & faulty = i & !(sequencer.copy_in_force & bit(sequencer.mask, i));
       elsif captured[i] & !seen(i) then
         flagged[i] := true;
         drain_protocol := true;
@@ -392,9 +406,12 @@
       faulty := stage;
     end;
     gating := false;
+    fresh := false;
     misbehaved := false;
     undefine since_capture;
     calm := false;
+    reference_skip := 0;
+    reference_copy := false;
   end;
 end;
 
@@ -407,6 +424,8 @@
     (!finish | (sequencer.phase = RUN & !reset))
     & (sequencer.phase = IDLE | command = NONE | command = SAVE | command = RELEASE)
     & (command = NONE | (!control_reset & !calm))
+    & !(gating & !bit(skip, faulty) & sequencer.phase = IDLE
+        & (command = SAVE | command = RESTORE | command = RESTORE_EMPTY))
     & !((reset | control_reset) & calm)
     & (skip = kept(skip) | command = SAVE | command = RESTORE | command = RESTORE_EMPTY)
     & moves_allowed(pattern)
@@ -435,7 +454,18 @@
       take_command(next, command);
     end;
     next.copy_in_force := sequencer.copy_taken & next.copy_taken;
-    cover "control reset during a command that skips a gated stage" control_reset & gating;
+    if control_reset & !reset & gating then
+      cover "control reset alone during a command that skips a gated stage" skips(faulty);
+      cover "control reset alone with a gated stage while idle"
+        sequencer.phase = IDLE & !sequencer.held;
+      cover "command copy of a gated stage ends in a control reset alone"
+        skips(faulty) & !next.copy_taken;
+      cover "restore ends in a control reset alone with a gated stage"
+        finish & sequencer.work = RESTORING;
+      cover "wait times out in a control reset alone with a gated stage"
+        sequencer.phase = WAIT & next.phase = IDLE;
+    end;
+    cover "reset of both domains with a gated stage" reset & control_reset & gating;
 
     -- check the judge
     for i : stage_t do
@@ -482,8 +512,15 @@
     request_d2 := request_d1;
     request_d1 := sequencer.request;
     ack := level;
+    reference_copy := sequencer.copy_taken & next.copy_taken;
     sequencer := next;
-    if control_reset then
+    if reset & control_reset then
+      fresh := gating;
+      reference_skip := 0;
+    else
+      reference_skip := kept(reference_skip);
+    end;
+    if clears_mask(reset, control_reset) then
       skip := 0;
     else
       skip := kept(skip);
@@ -503,7 +540,10 @@
   ==>
   begin
     cover "mask written while the requests are held" sequencer.held;
+    cover "mask written after a reset of both domains with a gated stage" fresh;
     skip := value;
+    reference_skip := value;
+    fresh := false;
   end;
 end;
 
@@ -520,10 +560,14 @@
   calm := true;
 end;
 
--- Keep a gated stage skipped in either copy. After ctl_rst_n, software
--- writes the mask again before the requests of the running command fall.
-assume "gated stage skipped"
-  !gating | bit(skip, faulty) | skips(faulty);
+-- Software's part after a reset of both domains (release 1.3): every stage is
+-- judged until DRAIN_SKIP is written again, so a gated stage raises no
+-- acknowledge in that time, nor has a rise on its way to the judge at the reset.
+-- Software sends a SAVE or RESTORE only while DRAIN_SKIP names the gated stage,
+-- so none comes in that time either.
+assume "gated stage raises nothing between a reset of both domains and the next mask write"
+  !fresh
+  | ((!ack[faulty] | captured[faulty]) & (!captured[faulty] | previous[faulty]));
 
 invariant "requests in pipeline order"
   forall i : stage_t do
diff -ruN a/murphi/mutants.txt b/murphi/mutants.txt
--- a/murphi/mutants.txt
+++ b/murphi/mutants.txt
@@ -16,6 +16,9 @@
 judge-ignores-request  drain   s/^  if seen(i) then return false; end;$/  if false then return false; end;/
 judge-register-copy    drain   s/^  return sequencer.copy_in_force & bit(sequencer.mask, i);$/  return false;/
 judge-command-copy     drain   s/^  if bit(skip, i) then return true; end;$/  if false then return true; end;/
-control-reset-ends-copy drain  s/^      skip := 0;$/      skip := 0; sequencer.copy_in_force := false;/
+control-reset-ends-copy drain  s/^    next.copy_in_force := sequencer.copy_taken & next.copy_taken;$/    next.copy_in_force := sequencer.copy_taken \& next.copy_taken \& !control_reset;/
 reset-keeps-copy       drain   /^    if reset then$/,/^    else$/s/^      drop_requests(next);$/      for i : stage_t do next.request[i] := false; counted[i] := false; end; next.held := false;/
 held-judges-skipped    drain   s/^    if sequencer.held & !skips(i) then$/    if sequencer.held then/
+control-reset-clears-mask drain s/^  return reset & control_reset;$/  return control_reset;/
+both-resets-keep-mask  drain   s/^  return reset & control_reset;$/  return false;/
+gated-rise-at-full-reset drain s/^  | ((!ack\[faulty\] | captured\[faulty\]).*$/  | true;/
