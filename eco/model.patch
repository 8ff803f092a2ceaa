--- a/model/vtx_model.py
+++ b/model/vtx_model.py
@@ -16,6 +16,7 @@
 LINKS = 4
 LINK_CREDITS = 4
 MIN_IDLES = 6
+REISSUE_COUNT_MAX = 15
 
 # REGISTER ADDRESSES
 TIMEOUT = 0x00
@@ -177,7 +178,7 @@
 
 # FRAMES
 
-def header_bytes(container, line, index, link, user, line_flags, ancillary):
+def header_bytes(container, line, index, link, user, line_flags, ancillary, up_mask, reissues):
     short, long_line, overflow = line_flags
     if ancillary:
         payload_bytes = ANCILLARY_WORDS * 8
@@ -188,21 +189,26 @@
     if breakage == "header":
         offset += 1
     flags = index | ancillary << 1 | short << 2 | long_line << 3 | overflow << 4
+    link_state = min(reissues, REISSUE_COUNT_MAX) << 4 | up_mask & 0xF
     word0 = [R_CTL, TYPE, user & 0xFF, flags] + little_endian(container & 0xFFFFFFFF, 4)
-    word1 = little_endian(line, 2) + [link, 0] + little_endian(offset, 4)
+    word1 = little_endian(line, 2) + [link, link_state] + little_endian(offset, 4)
     word2 = [0, 0] + little_endian(payload_bytes, 2) + [0, 0, 0, 0]
     return word0 + word1 + word2
 
 
 class Frame:
-    def __init__(self, link, container, line, index, ancillary, line_flags, user, payload_words):
+    def __init__(self, link, container, line, index, ancillary, line_flags, user, up_mask, reissues,
+                 payload_words):
         self.link = link
         self.container = container
         self.line = line
         self.index = index
         self.ancillary = ancillary
         self.user = user
-        self.header = header_bytes(container, line, index, link, user, line_flags, ancillary)
+        self.up_mask = up_mask
+        self.reissues = reissues
+        self.header = header_bytes(container, line, index, link, user, line_flags, ancillary,
+                                   up_mask, reissues)
         self.payload = [b for word in payload_words for b in word_bytes(word)]
         self.crc = crc32(self.header + self.payload)
         self.body = self.header + self.payload + little_endian(self.crc, 4)
@@ -408,9 +414,12 @@
 
     # STATUS SNAPSHOT
 
+    def up_mask(self):
+        return sum(1 << n for n, link in enumerate(self.links) if link.state == "up")
+
     def snapshot_words(self):
         c = self.counters
-        up_mask = sum(1 << n for n, link in enumerate(self.links) if link.state == "up")
+        up_mask = self.up_mask()
         return [
             c["lines_written"] | c["lines_dropped"] << 16 | c["short_lines"] << 32 | c["long_lines"] << 48,
             c["overflows"] | c["good_packets"] << 16 | c["bad_packets"] << 32 | c["lines_reissued"] << 48,
@@ -508,7 +517,7 @@
         state.credits -= 1
         state.uncredited.append((entry, index))
         frame = Frame(link, entry.container, entry.line, index, entry.ancillary, entry.flags,
-                      self.registers[USER], entry.payload(index))
+                      self.registers[USER], self.up_mask(), entry.reissues, entry.payload(index))
         eof = self.streams[link].frame(frame)
         self.issued[link].append(Issue(frame, entry, eof))
         self._count("frames_sent")
@@ -561,7 +570,8 @@
             entry = entries[line]
             for index in (0, 1):
                 frames.append(Frame(link, entry.container, line, index, False, entry.flags,
-                                    chip.registers[USER], entry.payload(index)))
+                                    chip.registers[USER], chip.up_mask(), entry.reissues,
+                                    entry.payload(index)))
     return frames
 
 
@@ -626,15 +636,17 @@
     check("LR from RD- ends RD-", not stream.positive)
 
     # header and frame layout
-    header = header_bytes(0x01020304, 5, 1, 2, 0xA5, (1, 0, 1), False)
+    header = header_bytes(0x01020304, 5, 1, 2, 0xA5, (1, 0, 1), False, 0b0101, 3)
     check("header length", len(header) == 24)
     check("header word 0", header[:8] == [0x44, 0x61, 0xA5, 0x15, 0x04, 0x03, 0x02, 0x01])
-    check("header word 1", header[8:16] == [0x05, 0x00, 0x02, 0x00, 0x00, 0x42, 0x00, 0x00])
+    check("header word 1", header[8:16] == [0x05, 0x00, 0x02, 0x35, 0x00, 0x42, 0x00, 0x00])
     check("header word 2", header[16:24] == [0, 0, 0x00, 0x06, 0, 0, 0, 0])
-    header = header_bytes(7, 0, 0, 3, 0, (0, 0, 0), True)
-    check("ancillary header", header[3] == 0x02 and header[8:16] == [0, 0, 3, 0, 0, 0, 0, 0]
+    header = header_bytes(7, 0, 0, 3, 0, (0, 0, 0), True, 0b1000, 0)
+    check("ancillary header", header[3] == 0x02 and header[8:16] == [0, 0, 3, 0x08, 0, 0, 0, 0]
           and header[18:20] == [0x80, 0x00])
-    frame = Frame(0, 0, 767, 1, False, (0, 0, 0), 0, [0] * FRAME_WORDS)
+    header = header_bytes(0, 0, 0, 0, 0, (0, 0, 0), False, 0b1111, 40)
+    check("reissue count saturates at 15", header[11] == 0xFF)
+    frame = Frame(0, 0, 767, 1, False, (0, 0, 0), 0, 0b0001, 0, [0] * FRAME_WORDS)
     check("video frame is 1568 bytes before EOF", len(frame.bytes()) == 1568)
     check("payload starts at byte 28", frame.bytes()[28:36] == [0] * 8 and frame.bytes()[4] == R_CTL)
     check("CRC at bytes 1564-1567", frame.bytes()[1564:] == little_endian(zlib.crc32(bytes(frame.body[:-4])), 4))
@@ -672,11 +684,28 @@
     check("reissued lines go to link 1 oldest first",
           [(i.frame.line, i.frame.ancillary, i.reissue) for i in chip.issued[1][4:]]
           == [(0, True, 1), (1, False, 1), (1, False, 1)])
+    check("first copies carry links 0 and 1 up and no reissue",
+          {i.frame.header[11] for i in chip.issued[0] + chip.issued[1][:4]} == {0x03})
+    check("reissued copies carry link 1 up and one reissue",
+          [i.frame.header[11] for i in chip.issued[1][4:]] == [0x12, 0x12, 0x12])
     chip.restart(0)
     chip.credit(0)
     check("credits ignored while quiet", chip.counters["credit_errors"] == 1)
     check("link-down counted once", chip.counters["link_down_events"] == 1)
 
+    # link-up mask sampled at each frame's issue
+    chip = Chip()
+    chip.link_up(0)
+    chip.set_vsync(True)
+    chip.set_vsync(False)
+    for line in range(2):
+        chip.pixel_run(pattern_line(0, line))
+    chip.link_up(1)
+    chip.credit(0)
+    line1 = [i.frame for i in chip.issued[0] if not i.frame.ancillary and i.frame.line == 1]
+    check("the two frames of a line can carry different masks",
+          [(f.index, f.up_mask) for f in line1] == [(0, 0b0001), (1, 0b0011)])
+
     # configuration and numbering
     chip = Chip()
     chip.set_vsync(True)
