--- a/tb/unit/builder_vectors.py
+++ b/tb/unit/builder_vectors.py
@@ -41,7 +41,7 @@
     lengths = model.code_lengths(counts)
     codes = model.canonical_codes(lengths)
     size = model.coded_size(counts, lengths, extra, escapes)
-    raw = force_raw or size > 4096
+    raw = force_raw or size > model.RAW_LIMIT
     even, odd = partials if partials else split_partials(counts, rng)
     words = [(int(force_raw) << 31) | (extra << 11) | escapes]
     words += pack_halves(even) + pack_halves(odd)
@@ -154,6 +154,11 @@
     return limit_total(counts)
 
 
+def page_counts(model, page):
+    tokens, _ = model.tokenize(page)
+    return model.histogram(tokens)
+
+
 def main():
     parser = argparse.ArgumentParser(description="Write the code builder unit cases from the reference model.")
     parser.add_argument("--model", default=str(REPOSITORY / "model" / "xpress_model.py"))
@@ -188,6 +193,17 @@
         matches = sum(counts[257:448])
         cases.append((f"random {k}", counts, rng.randint(0, 11 * matches), rng.randint(0, matches), False))
 
+    # Pages on both sides of the raw limit and of the page size
+    for target in (3584, 3585, 3840, 4096, 4097):
+        counts, extra, escapes = page_counts(model, model.sized_page(target)[0])
+        cases.append((f"page coded to {target}", counts, extra, escapes, False))
+
+    # Step over the limit with the counts and lengths unchanged
+    counts, extra, escapes = page_counts(model, model.sized_page(3584)[0])
+    cases.append(("page coded to 3584, one escape more", counts, extra, escapes + 1, False))
+    cases.append(("page coded to 3584, 16 extra bits more", counts, extra + 16, escapes, False))
+    cases.append(("page coded to 3584 forced raw", counts, extra, escapes, True))
+
     words = []
     names = []
     for name, counts, extra, escapes, force_raw in cases:
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -151,7 +151,7 @@
      - events on both ``clk`` phases, and the raw decisions of two engines in
        one cycle, with the five counters read exactly; it takes the engine set
        for its pages over 1,024 matches; then every page of the set on every
-       engine, in 13 rounds of eight shifted by one page a round, with
+       engine, in 16 rounds of eight shifted by one page a round, with
        ``STATUS`` read in each round
    * - ``+test=reset``
      - ``rst_n`` alone in mid-traffic, and again 4,500 cycles after the first
@@ -237,7 +237,7 @@
 as follows.
 
 - ``stat_raw`` is expected for pages sent raw because of ``cfg_force_raw`` or
-  ``CTRL.FORCE_RAW`` as well as for pages over 4,096 bytes, so ``RAW_PAGES``
+  ``CTRL.FORCE_RAW`` as well as for pages over 3,584 bytes, so ``RAW_PAGES``
   also counts forced pages.
 - ``in_ready`` is expected low during the reset as well as in the first
   cycle after it, since the interface has it rise only in the second cycle
