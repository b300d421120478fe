--- a/model/xpress_model.py
+++ b/model/xpress_model.py
@@ -6,6 +6,7 @@
 import sys
 
 PAGE_SIZE = 4096
+RAW_LIMIT = 3584  # largest coded page, seven 512-byte sectors
 TABLE_SIZE = 256
 SYMBOLS = 512
 END_OF_BLOCK = 256
@@ -358,7 +359,7 @@
     lengths, stats = build_code(counts)
     codes = canonical_codes(lengths)
     size = coded_size(counts, lengths, extra, escapes)
-    raw = force_raw or size > PAGE_SIZE
+    raw = force_raw or size > RAW_LIMIT
     out = page if raw else encode(page, tokens, lengths, codes)
     info = {
         'tokens': len(tokens),
@@ -572,19 +573,24 @@
 
 def planted_page(base, blocks, length):
     page = bytearray(base)
+    spacing = min(1400, (PAGE_SIZE - 1200 - MAX_MATCH) // max(blocks - 1, 1))
     for block in range(blocks):
-        destination = 1200 + 1400 * block
+        destination = 1200 + spacing * block
         source = destination - 500
         page[destination:destination + length] = page[source:source + length]
     return bytes(page)
 
 
 def sized_page(target):
-    blocks = 2 if target % 2 == 0 else 1
-
     # Plant repeated blocks in random bytes until the coded size is hit
     for seed in range(1000, 1100):
         base = random_page(seed)
+
+        # Add blocks in pairs, since each one sends an escape byte and so sets the size's parity
+        blocks = 2 if target % 2 == 0 else 1
+        while blocks < 8 and compress_page(planted_page(base, blocks, MAX_MATCH))[2]['coded_size'] > target:
+            blocks += 2
+
         low, high = 18, 258
         while low < high:
             middle = (low + high) // 2
@@ -595,7 +601,7 @@
         for length in range(max(low - 3, 18), min(low + 4, 259)):
             page = planted_page(base, blocks, length)
             if compress_page(page)[2]['coded_size'] == target:
-                return page, seed, length
+                return page, seed, blocks, length
     raise RuntimeError("no page of coded size %d" % target)
 
 
@@ -1013,12 +1019,17 @@
 
 # Case sets
 
+def sized_case(target):
+    page, seed, blocks, length = sized_page(target)
+    plural = '' if blocks == 1 else 's'
+    return ('coded size %d (seed %d, %d block%s of %d bytes)' % (target, seed, blocks, plural, length), page, False)
+
+
 def engine_cases():
     cases = [('all-zero page', bytes(PAGE_SIZE), False),
              ('random page, raw', random_page(1), False)]
-    for target in (4096, 4097):
-        page, seed, length = sized_page(target)
-        cases.append(('coded size %d (seed %d, blocks of %d bytes)' % (target, seed, length), page, False))
+    for target in (3584, 3585, 3840, 4096, 4097):
+        cases.append(sized_case(target))
     page, seed = deep_page()
     cases.append(('tree depth over 15 (seed %d)' % seed, page, False))
     page, seed = search_flat_page()
@@ -1055,6 +1066,8 @@
 
 def top_cases():
     cases = []
+    for target in (3584, 3585, 3840):
+        cases.append(sized_case(target))
     for index in range(22):
         kind = index % 6
         if kind in (0, 3):
--- a/tests/model/test_xpress_model.py
+++ b/tests/model/test_xpress_model.py
@@ -212,6 +212,15 @@
         assert model.decompress(out) == page
 
 
+def test_raw_limit_edge():
+    for target, expect_raw in ((3584, False), (3585, True), (3840, True), (4096, True)):
+        page = model.sized_page(target)[0]
+        out, raw, info = model.compress_page(page)
+        assert info['coded_size'] == target
+        assert raw == expect_raw, "coded size %d" % target
+        assert len(out) == (model.PAGE_SIZE if expect_raw else target)
+
+
 def test_force_raw_sends_page():
     page = model.text_page(6)
     out, raw, info = model.compress_page(page, force_raw=True)
@@ -256,7 +265,8 @@
     infos = [model.compress_page(page, force_raw=bool(meta >> 18 & 1))[2]
              for page, _, meta in read_set('engine')]
     sizes = [info['coded_size'] for info in infos]
-    assert 4096 in sizes and 4097 in sizes
+    assert {3584, 3585, 4096, 4097} <= set(sizes)
+    assert any(3585 < size < 4096 for size in sizes)
     assert any(info['depth'] > model.MAX_CODE_LENGTH for info in infos)
     assert any(info['symbols'] == 448 for info in infos)
     assert any(info['overflow'] for info in infos)
@@ -286,6 +296,12 @@
             tails.append(len(page) - len(data))
     assert tails
 
+    # The back-pressure run sends the first 24 pages without force-raw
+    plain = [(model.compress_page(page)[2]['coded_size'], meta >> 16 & 1) for page, _, meta in cases
+             if not meta >> 18 & 1][:24]
+    assert (3584, 0) in plain and (3585, 1) in plain
+    assert any(3585 < size < 4096 and raw for size, raw in plain)
+
 
 def test_workload_pages_are_near_2048_tokens():
     for page, _, meta in read_set('workload'):
