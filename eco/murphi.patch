diff --git a/model/murphi/vtx_sched_pipe.m b/model/murphi/vtx_sched_pipe.m
index e995713..db1e28b 100644
--- a/model/murphi/vtx_sched_pipe.m
+++ b/model/murphi/vtx_sched_pipe.m
@@ -8,6 +8,7 @@ const
   RESTARTS: 1;
   LANE_RESETS: 0;          -- a restart takes the same lane reset path
   DP_RESETS: 0;            -- datapath reset is in vtx_links.m
+  REISSUE_MAX: 3;          -- two-bit reissue count, held at 3 where the RTL holds at 15
 
 type
   link_t: 0..LINKS-1;
@@ -16,6 +17,7 @@ type
   count_t: 0..CREDITS;
   pending_t: 0..PENDING_MAX;
   frame_t: 0..1;
+  reissue_t: 0..REISSUE_MAX;
 
   bstate_t: enum {B_FREE, B_WRITING, B_READY, B_ISSUED};
   lstate_t: enum {S_QUIET, S_UP, S_DOWN, S_RESET};
@@ -37,6 +39,9 @@ type
     owner: link_t;         -- bank_owner_lane, valid while issued
     id: id_t;              -- ghost write order
     reissued: boolean;     -- ghost
+    reissues: reissue_t;   -- reissue_table, one edge behind the table
+    returns: reissue_t;    -- ghost returns to ready since written
+    sent_count: reissue_t; -- ghost count of the latest frame 0 a lane took
   end;
 
   link_rec: record
@@ -68,6 +73,7 @@ type
     issue_frame: frame_t;
     desc_bank: bank_t;     -- descriptor stage registers
     desc_frame: frame_t;
+    desc_count: reissue_t;
   end;
 
   lane_rec: record
@@ -111,6 +117,9 @@ begin
   undefine t.bank[b].owner;
   undefine t.bank[b].id;
   undefine t.bank[b].reissued;
+  undefine t.bank[b].reissues;
+  undefine t.bank[b].returns;
+  undefine t.bank[b].sent_count;
   -- age bits of a free bank are never read, undefined so that the model checks it
   for j: bank_t do
     undefine t.older[b][j];
@@ -124,6 +133,9 @@ begin
   t.bank[b].state := B_READY;
   undefine t.bank[b].owner;
   t.bank[b].reissued := true;
+  if t.bank[b].returns < REISSUE_MAX then
+    t.bank[b].returns := t.bank[b].returns + 1;
+  endif;
 end;
 
 -- a new ready line is younger than every line in the table
@@ -173,6 +185,7 @@ begin
   undefine t.issue_frame;
   undefine t.desc_bank;
   undefine t.desc_frame;
+  undefine t.desc_count;
 end;
 
 function lowest_free(): bank_t;
@@ -224,6 +237,18 @@ var
   b: bank_t;
 begin
   t := s;
+
+  -- REISSUE COUNTS, from the registered table and the banks' owner registers
+  for c: bank_t do
+    if s.bank[c].state = B_WRITING then
+      t.bank[c].reissues := 0;
+    elsif s.bank[c].state = B_READY & wrapper[c].valid then
+      if s.bank[c].reissues < REISSUE_MAX then
+        t.bank[c].reissues := s.bank[c].reissues + 1;
+      endif;
+    endif;
+  endfor;
+
   event_credit := false;
   event_down := false;
   event_ack := false;
@@ -447,9 +472,14 @@ begin
      !part_lane[s.issue_link] & !s.link[s.issue_link].reset_req then
     t.desc_bank := s.issue_bank;
     t.desc_frame := s.issue_frame;
+    t.desc_count := s.bank[s.issue_bank].reissues;
   else
     undefine t.desc_bank;
     undefine t.desc_frame;
+    undefine t.desc_count;
+  endif;
+  if s.issue_valid then
+    assert s.bank[s.issue_bank].reissues = s.bank[s.issue_bank].returns "issue stage reads a stale reissue count";
   endif;
 
   -- abort_req rises only after the lane has seen its last descriptor
@@ -476,6 +506,7 @@ begin
       t.bank[SNAP].state := B_READY;
       t.bank[SNAP].id := next_id;
       t.bank[SNAP].reissued := false;
+      t.bank[SNAP].returns := 0;
       age_insert(t, SNAP);
       t.bank[writer_bank].id := next_id + 1;
       next_id := next_id + 2;
@@ -485,6 +516,7 @@ begin
     endif;
     t.bank[writer_bank].state := B_READY;
     t.bank[writer_bank].reissued := false;
+    t.bank[writer_bank].returns := 0;
     age_insert(t, writer_bank);
   endif;
   if wev = E_DROP then
@@ -528,6 +560,16 @@ begin
         assert !lane[n].abort_q "abort_req with a new descriptor";
         l.state := L_WAIT1;
         l.bank := s.desc_bank;
+        -- copies of a line carry rising counts, both frames of a copy the same one
+        if s.desc_frame = 0 then
+          if !isundefined(s.bank[s.desc_bank].sent_count) then
+            assert s.desc_count > s.bank[s.desc_bank].sent_count | s.desc_count = REISSUE_MAX
+              "a later copy of a line carries no higher reissue count";
+          endif;
+          s.bank[s.desc_bank].sent_count := s.desc_count;
+        else
+          assert s.desc_count = s.bank[s.desc_bank].sent_count "the frames of one copy carry different reissue counts";
+        endif;
       elsif lane[n].abort_q then
         -- an idle lane acknowledges every cycle it sees abort_req
         l.ack := true;
