--- a/model/README.rst
+++ b/model/README.rst
@@ -29,4 +29,9 @@ so a testbench can trace each ray on its own and compare the streams per ray.
 ``pack_ray``, ``pack_node_write`` and ``pack_configuration`` give the
 dispatcher packets as ``(header, data)``.
 
+From release 1.3 the step limit is part of the configuration, as the root is:
+``Tree(nodes, root, step_limit)`` takes a limit of 1 to 4,096 (4,096 if left
+out), ``trace`` walks under it, and ``pack_configuration(root, step_limit)``
+puts the limit minus one into bits 21:10.
+
 The self-tests run with ``python3 model/test_rtu_model.py`` or with pytest.
--- a/model/rtu_model.py
+++ b/model/rtu_model.py
@@ -84,9 +84,21 @@ def pack_node_write(row, nodes):
     return (PACKET_NODE_WRITE << 14) | (row << 6), data
 
 
-def pack_configuration(root):
+def _check_limit(step_limit):
+    if not 1 <= step_limit <= STEP_LIMIT:
+        raise ValueError(f"step limit {step_limit} is not 1 to {STEP_LIMIT}")
+
+
+def pack_configuration(root, step_limit=STEP_LIMIT):
+    """Root in [9:0] and the step limit minus one in [21:10]."""
     _check(root, 10, "root index")
-    return PACKET_CONFIGURATION << 14, root
+    _check_limit(step_limit)
+    return PACKET_CONFIGURATION << 14, root | ((step_limit - 1) << 10)
+
+
+def unpack_configuration(data):
+    """(root, step limit) of a configuration packet's data; other bits are ignored."""
+    return data & INDEX_MASK, ((data >> 10) & 0xFFF) + 1
 
 
 def unpack_ray(data):
@@ -146,14 +158,18 @@ def decode_result_word(word):
 # Tree and ray stack
 
 class Tree:
-    def __init__(self, nodes, root=0):
+    """The node banks and the configuration that the rays of a frame see."""
+
+    def __init__(self, nodes, root=0, step_limit=STEP_LIMIT):
         if len(nodes) != NODE_COUNT:
             raise ValueError(f"a tree holds {NODE_COUNT} nodes, got {len(nodes)}")
         for node in nodes:
             _check(node, 64, "node")
         _check(root, 10, "root index")
+        _check_limit(step_limit)
         self.nodes = list(nodes)
         self.root = root
+        self.step_limit = step_limit
 
 
 class Stack:
@@ -229,7 +245,7 @@ def setup(fields):
 
 
 def trace(tree, ray_id, fields, tester):
-    """Walk one ray to its result word.
+    """Walk one ray to its result word, under the tree's root and step limit.
 
     tester(leaf_word) must return the hit word that answers it, with this ray's ID.
     """
@@ -269,12 +285,13 @@ def trace(tree, ray_id, fields, tester):
                 best = (first + offset) & PRIMITIVE_MASK
                 shrank = 1
 
-            if run.steps == STEP_LIMIT:
+            # no pop after the last step, so an empty stack does not restart the ray
+            if run.steps == tree.step_limit:
                 error = 1
                 break
         else:
             axis, split, lower = split_fields(node)
-            if run.steps == STEP_LIMIT:
+            if run.steps == tree.step_limit:
                 error = 1
                 break
 
--- a/model/test_rtu_model.py
+++ b/model/test_rtu_model.py
@@ -7,9 +7,9 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import fp32  # noqa: E402
 from rtu_model import (  # noqa: E402
-    AXIS_X, AXIS_Y, AXIS_Z, NODE_COUNT,
+    AXIS_X, AXIS_Y, AXIS_Z, NODE_COUNT, STEP_LIMIT,
     Tree, decode_leaf_word, decode_result_word, encode_hit_word, encode_leaf,
-    encode_split, miss_tester, pack_ray, trace, unpack_ray,
+    encode_split, miss_tester, pack_configuration, pack_ray, trace, unpack_configuration, unpack_ray,
 )
 
 INF = fp32.POSITIVE_INFINITY
@@ -481,6 +481,135 @@ def test_subnormal_split_position():
     assert visits(run) == [visit(1, 0.0, 1.0), visit(2, 1.0, 10.0)]
 
 
+# 10. Step limit from the configuration packet
+
+def raises(function, *arguments, **keywords):
+    try:
+        function(*arguments, **keywords)
+    except ValueError:
+        return True
+    return False
+
+
+def spine_tree(step_limit=STEP_LIMIT):
+    # the tree of case 7
+    nodes = blank_nodes()
+    for k in range(10):
+        node_index = 0 if k == 0 else 2 * k - 1
+        nodes[node_index] = split(AXIS_X, 10.0 - k, 2 * k + 1)
+        nodes[2 * k + 2] = encode_leaf(k, 1)
+    nodes[19] = encode_leaf(100, 1)
+    return Tree(nodes, 0, step_limit)
+
+
+def leaf_root_tree(step_limit):
+    nodes = blank_nodes()
+    nodes[5] = encode_leaf(40, 3)
+    return Tree(nodes, 5, step_limit)
+
+
+def test_configuration_packet():
+    assert pack_configuration(5) == (2 << 14, 5 | (4095 << 10))
+    assert pack_configuration(0x3FF, 1) == (2 << 14, 0x3FF)
+    assert pack_configuration(7, 2) == (2 << 14, 7 | (1 << 10))
+    assert pack_configuration(0, 4096)[1] >> 22 == 0
+    assert unpack_configuration(pack_configuration(513, 77)[1]) == (513, 77)
+    assert unpack_configuration((1 << 255) | (0x3FF << 22) | (99 << 10) | 3) == (3, 100)
+    assert raises(pack_configuration, 0, 0)
+    assert raises(pack_configuration, 0, 4097)
+    assert raises(pack_configuration, 1024)
+    assert raises(Tree, blank_nodes(), 0, 0)
+    assert raises(Tree, blank_nodes(), 0, 4097)
+    assert Tree(blank_nodes()).step_limit == 4096
+
+
+def test_limit_one_split_root():
+    # the first step would push leaf 2 and go on to leaf 1, but it brings the count to the limit
+    tree = Tree(two_leaf_tree().nodes, 0, 1)
+    run = trace(tree, 3, ray(-1.0, 0.0, 0.0, 1.0, 0.0, 0.0, 0.0, 10.0), miss_tester)
+    assert run.leaves == []
+    assert counts(run) == (1, 0, 0, 0, 0)
+    assert decode_result_word(run.result) == (bits(10.0), 0, 3, 0, 1)
+
+    # both intervals empty: the ray would finish anyway, and still gets the error bit
+    run = trace(tree, 3, ray(-1.0, 0.0, 0.0, 1.0, 0.0, 0.0, 5.0, 5.0), miss_tester)
+    assert counts(run) == (1, 0, 0, 0, 0)
+    assert decode_result_word(run.result) == (bits(5.0), 0, 3, 0, 1)
+
+
+def test_limit_one_leaf_root():
+    # the leaf word goes out and its hit is applied before the ray finishes with the error bit
+    run = trace(leaf_root_tree(1), 9, ray(0.0, 0.0, 0.0, 1.0, 0.0, 0.0, 0.0, 10.0), hits_on({5: (2.5, 4)}))
+    assert visits(run) == [visit(5, 0.0, 10.0)]
+    assert counts(run) == (1, 0, 0, 0, 0)
+    assert decode_result_word(run.result) == (bits(2.5), 44, 9, 1, 1)
+
+    run = trace(leaf_root_tree(1), 9, ray(0.0, 0.0, 0.0, 1.0, 0.0, 0.0, 0.0, 10.0), miss_tester)
+    assert decode_result_word(run.result) == (bits(10.0), 0, 9, 0, 1)
+
+
+def test_limit_two():
+    # split root: the second step is leaf 1, and leaf 2, pushed at the root, is never popped
+    tree = Tree(two_leaf_tree().nodes, 0, 2)
+    run = trace(tree, 4, ray(-1.0, 0.0, 0.0, 1.0, 0.0, 0.0, 0.0, 10.0), miss_tester)
+    assert visits(run) == [visit(1, 0.0, 1.0)]
+    assert counts(run) == (2, 1, 0, 0, 0)
+    assert decode_result_word(run.result) == (bits(10.0), 0, 4, 0, 1)
+
+    # leaf root: the pop after the only step finds [10, 10] empty, below the limit
+    run = trace(leaf_root_tree(2), 4, ray(0.0, 0.0, 0.0, 1.0, 0.0, 0.0, 0.0, 10.0), miss_tester)
+    assert counts(run) == (1, 0, 0, 0, 0)
+    assert decode_result_word(run.result) == (bits(10.0), 0, 4, 0, 0)
+
+
+def test_limit_4096_is_the_default():
+    fields = ray(0.0, NAN, -1.0, 1.0, 1.0, 0.0, 0.0, 100.0)
+    on_split = trace(cyclic_tree(), 8, fields, miss_tester)
+    nodes = cyclic_tree().nodes
+    explicit = trace(Tree(nodes, 0, 4096), 8, fields, miss_tester)
+    assert explicit.result == on_split.result
+    assert counts(explicit) == (4096, 0, 0, 0, 0)
+    assert explicit.error == 1
+
+    # a leaf root at 4096 takes one step and no error
+    run = trace(leaf_root_tree(4096), 2, ray(0.0, 0.0, 0.0, 1.0, 0.0, 0.0, 0.0, 10.0), miss_tester)
+    assert counts(run) == (1, 0, 0, 0, 0)
+    assert decode_result_word(run.result) == (bits(10.0), 0, 2, 0, 0)
+
+    # the leaf-step case of 8 at 4096 and at one pass less
+    fields = ray(0.0, NAN, 1.0, 1.0, 1.0, 0.0, 0.0, 100.0)
+    run = trace(Tree(nodes, 0, 4096), 10, fields, miss_tester)
+    assert counts(run) == (4096, 116, 56, 7, 52)
+    assert run.error == 1
+    run = trace(Tree(nodes, 0, 7 * 512), 10, fields, miss_tester)
+    assert len(run.leaves) == 7
+    assert counts(run) == (7 * 512, 18 + 17 + 16 + 15 + 14 + 13 + 12, 6 * 8, 6, 10 + 9 + 8 + 7 + 6 + 5 + 4)
+    assert run.error == 1
+
+
+def test_limit_on_leaf_before_restart():
+    # In case 7 step 19 is leaf 6 and the pop after it finds the stack empty with [9, 100] left, so the
+    # ray restarts at the root. With a limit of 19 it finishes there with the error bit instead.
+    fields = ray(0.0, 0.0, 0.0, 1.0, 0.0, 0.0, 0.0, 100.0)
+    free = trace(spine_tree(), 7, fields, miss_tester)
+    assert visits(free)[8] == visit(6, 8.0, 9.0)
+    assert free.restarts == 1
+
+    run = trace(spine_tree(19), 7, fields, miss_tester)
+    assert visits(run) == visits(free)[:9]
+    assert counts(run) == (19, 10, 8, 0, 2)
+    assert decode_result_word(run.result) == (bits(100.0), 0, 7, 0, 1)
+
+    # one step more: the restart is made and its first step, split 0, is the last
+    run = trace(spine_tree(20), 7, fields, miss_tester)
+    assert counts(run) == (20, 10, 8, 1, 2)
+    assert decode_result_word(run.result) == (bits(100.0), 0, 7, 0, 1)
+
+    # a hit in the last leaf lowers tmax and still ends with the error bit
+    run = trace(spine_tree(19), 7, fields, hits_on({6: (8.5, 0)}))
+    assert decode_result_word(run.result) == (bits(8.5), 2, 7, 1, 1)
+
+
 # Plain run
 
 def main():
