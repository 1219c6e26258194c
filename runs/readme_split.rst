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

Before the move every item of the old README was listed, and after it each
item was looked for again in its new place. ``make readme-split``
(``checks/readme_split.py``, first at commit ``d381e43``) does both. It takes the old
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
``wide/memory_plan.py`` at ``a8ff146``, two rows a macro with tail registers
plans 68.98 mW, 0.29 mW over the rule's line of 68.68 mW, so the rule's
letter picks the six 1024x64 that were built (run record "Wide derivative
(release 4.0)", section "Memory comparison"). It moved to "Closed" with its old text and the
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
     - 3, and the memory choice in a paragraph of its own under "Closed"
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

``make readme-split`` at the commit of this record::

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
  release paragraphs without figures, not listed: 0
  ok   README: 156 lines, at most 200
  ok   README: first image at line 14, at most 30
  ok   README: first table at line 21, at most 80
  ok   README: 18 bullet lines in 'Status', at least 18 (1 not checked, 4 open, 14 known limits, 1 open now closed)
  PASS readme split: 257 items, 1303 tokens found

``make doc-links`` (``checks/doc_links.py``) checks every relative link and
image in the README, ``doc/``, ``runs/``, the tools notes and the cases'
notes. A link to a section of a reStructuredText file must name the section
id that docutils gives its title (``doc/releases.rst#release-4-0``). A link
into a Markdown file must name GitHub's slug of the title. At the commit of
this record it read 78 links in 43 files, with 0 broken. ``make ci`` now runs
it first.

The README's targets table is new. Its figures come from the reports of the
latest whole runs, each with SIGNOFF PASS in a clean clone, and from the
project's skew check in the same runs. Each figure was compared by reading
with the release's own table in the notes, and equals it where that table
has the row.

.. list-table:: Figures of the whole runs behind the README's table
   :header-rows: 1

   * - Figure
     - ``nr3d``, ``make signoff-earlier`` at ``f97e90c``
     - ``nr3d_fast``, ``make signoff`` at ``163a7d5``
     - ``nr3d_wide``, ``make signoff`` at ``163a7d5``
   * - setup, ``func``, slow (ns)
     - +1.064727
     - +0.944261
     - +0.86573
   * - setup, ``shift``, slow (ns)
     - +8.345864
     - +8.245121
     - +8.410558
   * - hold, ``func`` and ``shift``, fast (ns)
     - +0.041409, +0.041433
     - +0.032232, +0.032214
     - +0.042397, +0.042427
   * - sdc items passed
     - 21 of 21
     - 21 of 21
     - 21 of 21
   * - skew within ``pix_clk``, slow and fast (ns)
     - 0.276, 0.114
     - 0.235, 0.099
     - 0.236, 0.098
   * - latency, input stalls, output gaps
     - 19, 0, 0
     - 19, 0, 0
     - 19, 0, 0
   * - back-to-back frames (pixels per 1,000 cycles)
     - 967 (128 x 64)
     - 967 (128 x 64)
     - 665 (2,560 x 4)
   * - synthesized cells
     - 31,007
     - 31,140
     - 31,885
   * - utilization after layout (%)
     - 55.72
     - 55.97
     - 55.69
   * - IR drop, VDD and VSS (%)
     - 0.069, 0.062333
     - 0.07975, 0.07575
     - 0.11867, 0.082
   * - DRC markers (862 rules), LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - power, typical (mW)
     - 64.458
     - 62.640
     - 56.851

Six figures have no row in the old tables: cells of 3.0 and 4.0, the
back-to-back rate of 3.0 and 4.0, and 1.0's IR drop on VSS. The 4.0 rate of
665 pixels per 1,000 cycles is what the interface specification's W*H / (W*H
+ 2W + L + 24) gives for its 2,560 x 4 back-to-back frames (0.665), since
every frame ends with a flush of about two lines. 4.0's IR drop is given to
three places in the README (0.119% and 0.082%, against 0.12% and 0.08% in
its own table), and 1.0's power to two (64.46 mW, 64.5 in its own).
Utilization at floorplan comes from each release's floorplan check, named
in its own table, not from these runs.

A failed run
------------

After the README's status was rewritten, the Open item that moved to
"Closed" became a paragraph instead of a bullet, and the first run on those
edits (on ``354f58e``, uncommitted) failed::

  FAIL README: 18 bullet lines in 'Status', at least 19 (1 not checked, 4 open, 14 known limits)

The README held a line for every item; the count still asked for a bullet
for the item named by ``--closed``. From ``fda613c`` the count leaves out
the items named by ``--closed``, which the check requires to be exactly one
open item each, so it asks for 18 and passes. No other bound changed.

At ``dc7dc3d`` the two checks share one Markdown heading scanner and one
reStructuredText section scanner, kept in ``checks/doc_links.py``. Both gave
the same output on the documents as before and failed again on every bad
input below.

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
- CI on a clean clone with an empty HOME passed 26 of 26 steps in 903 s at
  ``d2169f2``, in 944 s at ``7cb7c83`` and in 885 s at ``dc7dc3d``. The
  commit after ``dc7dc3d`` changes the README's status, the run table and
  this record, and ``make doc-links`` and ``make readme-split`` passed on it
  outside CI.
