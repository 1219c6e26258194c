README split
============

The README at ``99f818d`` had grown to 785 lines, with one section and one
targets table per release. Its first targets table stood at line 351 and
its status at line 560. At ``d2169f2`` it was split into a README of 153
lines and the release notes (``doc/releases.rst``, 1,243 lines). The README
keeps the design, the release 4.0 picture, one targets table across releases
1.0, 3.0 and 4.0, the release table, the status with one line for each open
item and known limit, the tools, the main commands and the repository's
layout. The notes take every release section, every targets table, the whole
status and the full command table, newest release first.

Before the move we listed every item of the old README, and after it we
looked for each item again in its new place. ``make readme-split``
(``checks/readme_split.py``, commit ``d381e43``) does both. It takes the old
README from git, splits it into items, and takes from each item its tokens:
numbers, hex values, commit ids, names in backticks and link targets. Every
token must stand in the item's destination, and every old targets row must
have a row of its own in its release's new table. An item without a figure
must keep nine in ten of its longer words. Links are compared by the file
they point at, so ``runs/wide.rst`` in the README equals ``../runs/wide.rst``
in the notes.

Inventory
---------

.. list-table:: Items of the README at 99f818d and where each must stand
   :header-rows: 1

   * - Kind
     - Items
     - Tokens
     - Destination
   * - opening paragraph
     - 1
     - 18
     - README or notes
   * - release paragraphs and bullets with figures
     - 47
     - 409
     - notes, the section of that release
   * - notes above the targets tables
     - 7
     - 40
     - notes, the section of that release
   * - targets rows (4.0: 20, 3.0: 20, 2.2: 18, 2.1: 16, 2.0: 15, 1.1: 19, 1.0: 18)
     - 126
     - 530
     - notes, "Targets and results, release X", a row each
   * - RTL freeze paragraph
     - 1
     - 17
     - notes, "Status"
   * - closed items
     - 16
     - 46
     - notes, "Closed"
   * - not checked, by design
     - 1
     - 0
     - notes, "Not checked, by design"
   * - open items, listed misses included
     - 4
     - 41
     - notes, "Open"; the memory choice in "Closed"
   * - known limits
     - 14
     - 44
     - notes, "Known limits"
   * - repository layout rows
     - 18
     - 59
     - README
   * - tools paragraph
     - 1
     - 4
     - README
   * - command rows and the note below them
     - 21
     - 95
     - notes, "Commands"

The listed misses are the surviving mutants, mutant 24 of the default draw
and the ten survivors of the extra draws. No other test of the old README
was listed as failing.

Open items and known limits
---------------------------

Each stands in full in the notes and in one line of the README's status
that links to the record that explains it. The one item that changed its
list is release 4.0's memory choice. It was open at ``99f818d`` as a
departure from the plan's rule. Priced again from release 4.0's measure by
``wide/memory_plan.py`` at ``4e47e25``, two rows a macro with tail registers
plans 68.98 mW, over the rule's line of 68.68 mW, so the rule's letter picks
the six 1024x64 that were built (run record "Wide derivative (release 4.0)",
section "Memory comparison"). It moved to "Closed" with its old text and the
new pricing. The check lets it move only because it is named on its command
line (``--closed``). Without that it fails::

  MISS open         open        line 666  the memory choice of release 4.0 departs        11 tokens  missing: 4.0, 95%, 68.7, 2048x64, 4, 68, 5%, 1024x64 (not in notes 'Status' 'Open')
  FAIL readme split: 1 of 257 items lost a figure or a row, 0 README checks failed

.. list-table:: Status items and their lines in the README
   :header-rows: 1

   * - List at 99f818d
     - Items
     - README lines
   * - Not checked, by design
     - 1 (metal density and fill)
     - 1
   * - Open
     - 4 (mutant 24, ten survivors, STREAM_ERR under pixel reset, memory choice)
     - 3, and the memory choice as a closed paragraph
   * - Known limits
     - 14
     - 14

The README's line on the chip top is wider than the old item. The old item
said that release 2.0's abstract was read back but no chip top was routed
against it. The new line says that every release's views were read back and
that no chip top was routed against any abstract, which the read-back
records bear out.

Result
------

``make readme-split`` at ``d2169f2``::

  kind          items no figure  tokens  failed  missing
  intro             1         0      18       0        0
  release          47         0     409       0        0
  targets-note      7         0      40       0        0
  targets-row     126         0     530       0        0
  freeze            1         0      17       0        0
  closed           16         3      46       0        0
  not-checked       1         1       0       0        0
  open              4         0      41       0        0
  known-limit      14         0      44       0        0
  layout-row       18         0      59       0        0
  tools             1         0       4       0        0
  command-row      20         0      94       0        0
  command-note      1         0       1       0        0
  targets 1.0: 18 rows in the old README, 18 in the notes
  targets 4.0: 20 rows in the old README, 20 in the notes
  ok   README: 153 lines, at most 200
  ok   README: first image at line 14, at most 30
  ok   README: first table at line 21, at most 80
  ok   README: 21 bullet lines in 'Status', at least 19 (1 not checked, 4 open, 14 known limits)
  PASS readme split: 257 items, 1303 tokens found

``make doc-links`` (``checks/doc_links.py``) checks every relative link and
image in the README, ``doc/``, ``runs/``, the tools notes and the cases'
notes. A link to a section of a reStructuredText file must name the section
id that docutils gives its title (``doc/releases.rst#release-4-0``). A link
into a Markdown file must name GitHub's slug of the title. At ``d2169f2`` it
read 76 links in 42 files, with 0 broken. ``make ci`` now runs it first.

The README's targets table is new. Its figures come from the reports of the
latest whole runs: ``signoff/nr3d.toml`` in ``make signoff-earlier`` at
``f97e90c``, and ``signoff/nr3d_fast.toml`` and ``signoff/nr3d_wide.toml`` in
``make signoff`` at ``163a7d5``, each with SIGNOFF PASS. Skew comes from the
own skew check's logs of the same runs. Each figure was compared by reading
with the release's own table in the notes, and equals it where that table
has the row. Five figures have no row in the old tables: cells of 3.0
(31,140) and 4.0 (31,885), 3.0's back-to-back frames at 967 pixels per 1,000
cycles, 4.0's workload at 888, and 1.0's IR drop on VSS (0.062%). 4.0's IR
drop is given to three places there (0.119% and 0.082%, against 0.12% and
0.08% in its own table), and 1.0's power to two (64.46 mW, 64.5 in its own).

Checked to fail
---------------

Each check was run once on bad inputs made from the real files in a scratch
folder.

.. list-table:: Bad inputs
   :header-rows: 1

   * - Input
     - Exit
     - Printed
   * - notes without the 1.1 row "No start cell moved"
     - 1
     - ``MISS targets-row 1.1 ... no list-table row of its own``
   * - notes without the 4.0 DRC row
     - 1
     - ``missing: 862 (not in notes 'Release 4.0' 'Targets and results')``
   * - notes with +0.866 changed to +0.868
     - 1
     - ``missing: +0.866``
   * - notes with ``../runs/wide.rst`` changed to ``runs/wide.rst``
     - 1
     - three items ``missing: link:runs/wide.rst``
   * - notes with the metal density item cut to five words
     - 1
     - ``missing: words after, apply, belongs, block, ...``
   * - notes without the "Open" subsection
     - 2
     - ``notes: no section 'open' inside 'Status'``
   * - notes with a list-table row of three cells
     - 2
     - ``list-table rows have [3, 4] cells``
   * - old README with a row missing its closing bar
     - 2
     - ``table row cannot be split``
   * - README of 224 lines with its picture last
     - 1
     - ``FAIL README: 224 lines, at most 200`` and the image line
   * - the old README given as the notes
     - 2
     - ``notes: no reStructuredText section title``
   * - ``--closed`` naming no open item
     - 2
     - ``--closed 'no such item' matches 0 open items, not 1``
   * - links: a missing file, a GitHub slug into a reStructuredText file (``#release-40``), a missing image, an unknown anchor
     - 1
     - one ``BROKEN`` line each
   * - links: an unreadable or non-UTF-8 file
     - 2
     - ``UNREADABLE ... cannot be read``

Not checked
-----------

- Sentences that were reworded keep their figures, names and links, and
  were read again, but their sense is not compared by the script.
- The rendering of the README and the notes on a code host was not seen.
  The anchors follow docutils' section ids as docutils 0.19 gives them here.
- CI on a clean clone of this change is recorded in the README's status.
