Raw-limit patches
=================

These patches turn the 1.3 sources into those of release 1.4, in which a page
goes out raw when its coded size would exceed 3,584 bytes. They are applied in
the order of their numbers, with ``patch -p1`` and no fuzz, to a copy of the
tracked sources (``make eco-tree``, into ``build/eco/raw_limit/tree``). The
case sets of the copy are then written again by its patched model.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``01-rtl.patch``
     - the code builder's raw decision (``rtl/xpress_code_builder.sv``)
   * - ``02-model.patch``
     - the model's raw limit, its tests and the boundary pages of the engine and top case sets
   * - ``03-tb.patch``
     - the code builder's unit vectors and the bench notes
   * - ``04-doc.patch``
     - the raw rule in the specification, interface and verification documents

To change a patch, edit a fresh copy of the tree and write the patch again with
``diff -u`` from the ``a/`` and ``b/`` copies; a patch that needs fuzz fails
``make eco-tree``. The ECO on the layout is described in the document
*Raw-limit ECO*.
