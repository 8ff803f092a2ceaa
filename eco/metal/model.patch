diff --git a/model/vtx_model.py b/model/vtx_model.py
index 9a66fde..6a2ad2d 100644
--- a/model/vtx_model.py
+++ b/model/vtx_model.py
@@ -34,6 +34,7 @@ FLAG_BAD_CONFIG = 0x08
 FLAG_LINK_DOWN = 0x10
 FLAG_CREDIT_ERROR = 0x20
 FLAG_ANCILLARY_SKIPPED = 0x40
+FLAG_LINK_UP = 0x80
 
 # HEADER CONSTANTS
 R_CTL = 0x44
@@ -446,6 +447,8 @@ class Chip:
         if state.state == "quiet":
             state.state = "up"
             state.credits = LINK_CREDITS
+            if breakage != "flags":
+                self.flags |= FLAG_LINK_UP
             self._schedule()
 
     def credit(self, link):
@@ -706,6 +709,33 @@ def selftest():
     check("the two frames of a line can carry different masks",
           [(f.index, f.up_mask) for f in line1] == [(0, 0b0001), (1, 0b0011)])
 
+    # FLAGS bit 7
+    chip = Chip()
+    chip.link_up(2)
+    check("link up sets FLAGS bit 7 without irq after a chip reset",
+          chip.flags == FLAG_LINK_UP and not chip.irq())
+    chip.set_vsync(True)
+    chip.pixel_run(config_packet([(IRQ_MASK, 0x80)]))
+    check("mask bit 7 raises irq", chip.irq())
+    chip.pixel_run(config_packet([(IRQ_CLEAR, 0x80)]))
+    chip.link_up(2)
+    check("clear bit 7, and no event from an up link", chip.flags == 0 and not chip.irq())
+    chip.link_up(0)
+    chip.link_up(1)
+    check("two links going up set the one bit", chip.flags == FLAG_LINK_UP)
+    check("snapshot FLAGS byte shows bit 7", chip.snapshot_words()[3] & 0xFF == FLAG_LINK_UP)
+    chip.restart(0)
+    chip.pixel_run(config_packet([(IRQ_CLEAR, 0xFF)]))
+    chip.link_up(0)
+    check("restarted link sets bit 7 again", chip.flags == FLAG_LINK_UP and chip.irq())
+    chip.pixel_run(config_packet([(RESET, 0x02)]))
+    check("datapath reset clears bit 7 and keeps the mask",
+          chip.flags == 0 and chip.registers[IRQ_MASK] == 0x80 and not chip.irq())
+    chip.link_up(3)
+    check("first link up after a datapath reset raises irq", chip.irq())
+    chip.chip_reset()
+    check("chip reset clears the mask", chip.flags == 0 and chip.registers[IRQ_MASK] == 0)
+
     # configuration and numbering
     chip = Chip()
     chip.set_vsync(True)
@@ -768,7 +798,7 @@ def main():
     global breakage
     parser = argparse.ArgumentParser()
     parser.add_argument("command", choices=("crosscheck", "selftest"))
-    parser.add_argument("--break", dest="breakage", choices=("crc", "disparity", "header", "packet"),
+    parser.add_argument("--break", dest="breakage", choices=("crc", "disparity", "header", "packet", "flags"),
                         help="inject one fault into the model (selftest must then fail)")
     arguments = parser.parse_args()
     breakage = arguments.breakage
