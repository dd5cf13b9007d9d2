diff -ruN a/model/gctx_model.py b/model/gctx_model.py
--- a/model/gctx_model.py
+++ b/model/gctx_model.py
@@ -264,27 +264,129 @@
     return not skipped >> stage & 1
 
 
+def protocol_error(stage, rose, request, register_mask, command_mask=None):
+    """Return whether an acknowledge edge sets ERROR.DRAIN_PROTOCOL.
+
+    A rise while the request was low or a fall while it was high is an error, unless the edge is
+    not judged (see `ack_judged`).
+    """
+    if rose == bool(request):
+        return False
+    return ack_judged(stage, request, register_mask, command_mask)
+
+
+# DRAIN_SKIP byte lanes: strobe 0 writes bits 7:0 and strobe 1 bits 11:8
+SKIP_LANES = ((0, 0x0FF), (1, 0xF00))
+
+
+def write_skip(skip, value, strobe=0xF):
+    """Return DRAIN_SKIP after a write of `value` with byte strobes `strobe`."""
+    for lane, bits in SKIP_LANES:
+        if strobe >> lane & 1:
+            skip = skip & ~bits | value & bits
+    return skip & SKIP_ALL
+
+
+def skip_write_kept(bvalid_edge, reset_edge):
+    """Return whether a DRAIN_SKIP write in flight at ctl_rst_n takes effect.
+
+    `bvalid_edge` is the clk_ctl edge at which axi_bvalid rises, or would rise, for the write, and
+    `reset_edge` the clk_ctl edge at which the control domain enters reset. A write whose edge comes
+    at or before the reset edge takes effect and its response is lost; a later one is lost.
+    """
+    return bvalid_edge <= reset_edge
+
+
 @dataclass
 class DrainState:
+    """The drain skip mask of release 1.3 at the level of commands and resets.
+
+    `skip` is the register copy (DRAIN_SKIP). The command copy is `mask` while a command waits or
+    drains (`draining`) or holds the requests (`held`). `drain_protocol` is ERROR.DRAIN_PROTOCOL.
+    """
     skip: int = 0
     held: bool = False
     mask: int = 0
+    draining: bool = False
+    drain_protocol: bool = False
 
     def requests(self):
         return held_requests(self.mask) if self.held else 0
 
-    def command(self):
-        """Take a SAVE or RESTORE whose drain completes and return its start, or None when refused."""
+    def command_copy(self):
+        """Return the command copy of the mask, or None while no command copy is in force."""
+        return self.mask if self.held or self.draining else None
+
+    def write(self, value, strobe=0xF):
+        """Write DRAIN_SKIP. A running command keeps its own copy."""
+        self.skip = write_skip(self.skip, value, strobe)
+
+    def take(self):
+        """Take a SAVE or RESTORE and return its start, or None when it is refused.
+
+        A command that drains keeps its copy in force while it waits and drains, until `drained`,
+        `timeout` or `release`.
+        """
         start = command_start(self.held, self.mask, self.skip)
-        if start is not None:
+        if start == "drain":
+            self.draining = True
+            self.mask = self.skip & SKIP_ALL
+        elif start == "held":
             self.held = True
             self.mask = self.skip & SKIP_ALL
         return start
 
+    def drained(self):
+        """Count the acknowledge of the last stage that the command does not skip."""
+        assert self.draining
+        self.draining = False
+        self.held = True
+
+    def command(self):
+        """Take a SAVE or RESTORE whose drain completes and return its start, or None when refused."""
+        start = self.take()
+        if start == "drain":
+            self.drained()
+        return start
+
+    def timeout(self):
+        """End the wait for low acknowledges with DRAIN_TIMEOUT, which ends the command copy."""
+        assert self.draining
+        self.draining = False
+        self.mask = 0
+
     def release(self):
         """Drop the requests, as RELEASE, the end of a restore and rst_n do."""
         self.held = False
+        self.draining = False
         self.mask = 0
 
-    def control_reset(self):
+    def judged(self, stage, request):
+        """Return whether an edge of `stage` judged against `request` is judged now."""
+        return ack_judged(stage, request, self.skip, self.command_copy())
+
+    def edge(self, stage, rose, request=False):
+        """Judge an acknowledge edge of `stage` and return whether it sets DRAIN_PROTOCOL."""
+        error = protocol_error(stage, rose, request, self.skip, self.command_copy())
+        self.drain_protocol |= error
+        return error
+
+    def main_reset(self):
+        """rst_n alone: the requests fall and the command copy ends, DRAIN_SKIP is kept."""
+        self.release()
+
+    def control_reset(self, write=None, bvalid_edge=None, reset_edge=None):
+        """ctl_rst_n alone (release 1.3): the control registers reset, DRAIN_SKIP is kept.
+
+        A running command keeps its copy. `write` is a DRAIN_SKIP value in flight at the reset,
+        which takes effect only when axi_bvalid rises for it at or before `reset_edge`.
+        """
+        if write is not None and skip_write_kept(bvalid_edge, reset_edge):
+            self.write(write)
+        self.drain_protocol = False
+
+    def full_reset(self):
+        """Both resets together, however short the overlap: DRAIN_SKIP is cleared as well."""
+        self.main_reset()
+        self.control_reset()
         self.skip = 0
diff -ruN a/tests/test_model_metal.py b/tests/test_model_metal.py
--- a/tests/test_model_metal.py
+++ b/tests/test_model_metal.py
@@ -0,0 +1,229 @@
+# Release 1.3 tests: DRAIN_SKIP kept through ctl_rst_n alone, cleared by both resets together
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
+MASKS = [0x001, 0x020, 0x800, 0x7FE, 0xFFF]
+
+
+def held_drain(skip):
+    drain = model.DrainState()
+    drain.write(skip)
+    assert drain.command() in ("drain", "held")
+    return drain
+
+
+@pytest.mark.parametrize("skip", MASKS)
+def test_control_reset_alone_keeps_the_mask_while_idle(skip):
+    drain = model.DrainState()
+    drain.write(skip)
+    drain.control_reset()
+    assert drain.skip == skip
+    assert drain.command_copy() is None
+    assert drain.command() == ("held" if skip == model.SKIP_ALL else "drain")
+    assert drain.mask == skip
+
+
+@pytest.mark.parametrize("skip", MASKS)
+def test_control_reset_alone_keeps_both_copies_during_a_command(skip):
+    drain = model.DrainState()
+    drain.write(skip)
+    start = drain.take()
+    drain.control_reset()
+    assert drain.skip == skip
+    assert drain.command_copy() == skip
+    if start == "drain":
+        drain.drained()
+    assert drain.requests() == model.held_requests(skip)
+    drain.control_reset()
+    assert (drain.skip, drain.command_copy()) == (skip, skip)
+
+
+@pytest.mark.parametrize("skip", MASKS)
+def test_main_reset_alone_keeps_the_mask(skip):
+    drain = held_drain(skip)
+    drain.main_reset()
+    assert drain.skip == skip
+    assert not drain.held and drain.requests() == 0
+    assert drain.command_copy() is None
+
+
+@pytest.mark.parametrize("skip", MASKS)
+@pytest.mark.parametrize("running", [None, "take", "held"])
+def test_both_resets_clear_the_mask(skip, running):
+    drain = model.DrainState()
+    drain.write(skip)
+    if running == "take":
+        drain.take()
+    elif running == "held":
+        drain.command()
+    drain.full_reset()
+    assert drain.skip == 0
+    assert drain.command_copy() is None
+    assert drain.requests() == 0
+    assert all(drain.judged(stage, False) for stage in range(model.STAGES))
+    assert drain.command() == "drain"
+    assert drain.requests() == model.SKIP_ALL
+
+
+def test_control_reset_then_main_reset_keep_the_mask():
+    # each reset alone, one after the other, is not a reset of both domains together
+    drain = held_drain(0x004)
+    drain.control_reset()
+    drain.main_reset()
+    drain.control_reset()
+    assert drain.skip == 0x004
+    assert not drain.judged(2, False)
+
+
+@pytest.mark.parametrize("gated", [0, 5, 11])
+def test_gated_stage_unjudged_through_control_reset_while_idle(gated):
+    drain = model.DrainState()
+    drain.write(1 << gated)
+    drain.control_reset()
+    for rose in (True, False, True):
+        assert not drain.edge(gated, rose)
+    assert not drain.drain_protocol
+
+
+@pytest.mark.parametrize("skip, gated", [(0xFFF, 0), (0x020, 5)])
+@pytest.mark.parametrize("length", [0, 4])
+def test_d6_restore_ends_in_control_reset(skip, gated, length):
+    # review row D6: a restore that skips a toggling gated stage ends while ctl_rst_n is asserted
+    drain = model.DrainState()
+    drain.write(skip)
+    start = drain.take()
+    assert start == ("held" if skip == model.SKIP_ALL else "drain")
+    assert not drain.edge(gated, True)
+    drain.control_reset()
+    if start == "drain":
+        drain.drained()
+    assert not drain.edge(gated, False)
+    # the last replay transfer, or the end of the drain of a restore of length 0, drops the requests
+    drain.release()
+    assert drain.command_copy() is None
+    assert drain.skip == skip
+    assert not drain.edge(gated, True)
+    assert not drain.edge(gated, False)
+    assert not drain.drain_protocol
+
+
+@pytest.mark.parametrize("skip, gated", [(0x001, 0), (0x020, 5)])
+def test_d7_wait_times_out_in_control_reset(skip, gated):
+    # review row D7: a later stage holds its acknowledge, the wait times out in ctl_rst_n
+    drain = model.DrainState()
+    drain.write(skip)
+    assert drain.take() == "drain"
+    assert drain.command_copy() == skip
+    drain.control_reset()
+    drain.timeout()
+    assert drain.command_copy() is None and drain.requests() == 0
+    assert drain.skip == skip
+    assert not drain.edge(gated, True)
+    assert not drain.edge(gated, False)
+    assert not drain.drain_protocol
+
+
+@pytest.mark.parametrize("skip, gated", [(0xFFF, 0), (0x001, 0), (0x020, 5)])
+def test_gated_stage_judged_after_both_resets_until_the_mask_is_written(skip, gated):
+    drain = model.DrainState()
+    drain.write(skip)
+    drain.full_reset()
+    assert drain.edge(gated, True)
+    assert drain.drain_protocol
+    drain.write(skip)
+    # ERROR is sticky until written, the mask only stops new errors
+    drain.drain_protocol = False
+    assert not drain.edge(gated, False)
+    assert not drain.edge(gated, True)
+    assert not drain.drain_protocol
+
+
+def test_requested_edges_stay_judged_under_a_kept_mask():
+    drain = model.DrainState()
+    drain.write(0x002)
+    assert drain.take() == "drain"
+    drain.control_reset()
+    # stage 0 is drained: a fall while its request is high is judged
+    assert drain.edge(0, False, request=True)
+    # stage 2 rises while requested: a good edge
+    assert not drain.edge(2, True, request=True)
+    # stage 3 rises early, its request low and no copy skipping it
+    assert drain.edge(3, True, request=False)
+
+
+def test_control_reset_clears_the_error_but_not_the_mask():
+    drain = model.DrainState()
+    drain.write(0x001)
+    assert drain.edge(1, True)
+    drain.control_reset()
+    assert not drain.drain_protocol
+    assert drain.skip == 0x001
+
+
+@pytest.mark.parametrize("bvalid_edge, kept", [(9, True), (10, True), (11, False), (14, False)])
+def test_write_in_flight_at_control_reset(bvalid_edge, kept):
+    # the control domain enters reset at clk_ctl edge 10
+    drain = model.DrainState()
+    drain.write(0x001)
+    drain.control_reset(write=0x021, bvalid_edge=bvalid_edge, reset_edge=10)
+    assert drain.skip == (0x021 if kept else 0x001)
+    # release 1.3 keeps a write that took effect through the reset
+    drain.control_reset()
+    assert drain.skip == (0x021 if kept else 0x001)
+
+
+def test_write_in_flight_then_both_resets():
+    drain = model.DrainState()
+    drain.control_reset(write=0x0F0, bvalid_edge=3, reset_edge=3)
+    assert drain.skip == 0x0F0
+    drain.full_reset()
+    assert drain.skip == 0
+
+
+@pytest.mark.parametrize("strobe, value", [(0xF, 0xABC), (0x1, 0x0BC), (0x2, 0xA00), (0x0, 0x000),
+                                           (0xC, 0x000)])
+def test_skip_byte_strobes(strobe, value):
+    assert model.write_skip(0, 0xFABC, strobe) == value
+    assert model.write_skip(0xFFF, 0, strobe) == model.SKIP_ALL & ~(
+        (0x0FF if strobe & 1 else 0) | (0xF00 if strobe & 2 else 0))
+
+
+@pytest.mark.parametrize("rose, requested, judged, error", [
+    (True, True, True, False),
+    (False, False, True, False),
+    (True, False, True, True),
+    (False, True, True, True),
+    (True, False, False, False),
+    (False, True, False, True),
+])
+def test_protocol_error(rose, requested, judged, error):
+    register = 0 if judged else 0x001
+    assert model.protocol_error(0, rose, requested, register) == error
+
+
+def test_release_1_3_rule_in_spec():
+    spec = re.sub(r"\s+", " ", SPEC.read_text())
+    assert "except `DRAIN_SKIP` in release 1.3, which only a reset of both domains together clears" in spec
+    assert "In release 1.3 it leaves `DRAIN_SKIP` as it is." in spec
+    assert re.search(r"Both resets count as asserted together at a rising edge of `clk` after which both "
+                     r"synchronized copies are asserted, however short that overlap is\. Such a reset "
+                     r"clears the page map, the count of owed read returns and, in release 1\.3, "
+                     r"`DRAIN_SKIP`", spec)
+    assert re.search(r"A write for which that edge comes at or before the edge at which the control "
+                     r"domain enters reset takes effect, and its response is lost with the port\. In "
+                     r"release 1\.3 its value is kept\. A write for which that edge would come later is "
+                     r"lost", spec)
+    assert re.search(r"`ctl_rst_n` with a gated stage, during a command or while idle \(release 1\.3\) - "
+                     r"`DRAIN_SKIP` keeps its value and the gated stage stays unjudged, so its "
+                     r"acknowledge edges set no `ERROR\.DRAIN_PROTOCOL`", spec)
diff -ruN a/tests/test_model_skip.py b/tests/test_model_skip.py
--- a/tests/test_model_skip.py
+++ b/tests/test_model_skip.py
@@ -101,16 +101,18 @@
 
 
 def test_control_reset_keeps_the_held_mask():
+    # release 1.3: ctl_rst_n alone keeps DRAIN_SKIP as well, so the held requests still match it
     drain = model.DrainState(skip=0x010)
     assert drain.command() == "drain"
     drain.control_reset()
-    assert drain.skip == 0
+    assert drain.skip == 0x010
     assert drain.requests() == 0xFEF
-    assert drain.command() is None
-
-    drain.skip = 0x010
     assert drain.command() == "held"
 
+    drain.skip = 0
+    assert drain.command() is None
+    assert drain.requests() == 0xFEF
+
 
 def test_save_start_when_every_stage_is_skipped():
     start = model.command_start(False, 0, model.SKIP_ALL)
