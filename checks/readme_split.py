#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

from doc_links import markdown_headings, markdown_prose, rst_sections

# LIMITS
README_LINES = 200
IMAGE_LINE = 30
TABLE_LINE = 80

# TOKEN PATTERNS
NUMBER = re.compile(r"[+-]?(?:[1-9]\d*x\d+|\d{1,3}(?:,\d{3})+(?:\.\d+)?%?|\d+(?:\.\d+)?%?)")
HEX = re.compile(r"(?<![\w.])0x[0-9A-Fa-f]+(?!\w)")
COMMIT = re.compile(r"[0-9a-f]{7,40}")
CODE = re.compile(r"`([^`]+)`")
MARKDOWN_LINK = re.compile(r"!?\[([^\]]*)\]\(\s*<?([^)\s>]+)>?(?:\s+\"[^\"]*\")?\s*\)")
RST_LINK = re.compile(r"`([^`<>]*?)\s*<([^<>`]+)>`__?")
RST_IMAGE = re.compile(r"\.\. (?:image|figure):: *(\S+)")
RST_LITERAL = re.compile(r"``(.+?)``")
RST_ROLE = re.compile(r":[\w-]+:(?=`)")
SCHEME = re.compile(r"[A-Za-z][A-Za-z0-9+.-]*:")

# MARKUP PATTERNS
SEPARATOR = re.compile(r"\|?\s*:?-+:?\s*(\|\s*:?-+:?\s*)*\|?\s*$")
BULLET = re.compile(r"\s*([-*+]|\d+[.)])\s+\S")

STATUS_LISTS = [
    ("closed", "closed", "Closed"),
    ("not-checked", "not checked", "Not checked, by design"),
    ("open", "open", "Open"),
    ("known-limit", "known limits", "Known limits"),
]
COUNTED_LISTS = ("not-checked", "open", "known-limit")


class Unreadable(Exception):
    pass


def read_lines(path, what):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{what} {path} cannot be read ({error})")


# TOKENS
def numbers(text):
    found = []
    for match in NUMBER.finditer(text):
        start, end = match.span()
        value = match.group()
        if value[0] in "+-":
            sign_before = text[start - 1] if start else " "
            if not (sign_before.isspace() or sign_before in "([|/"):
                value = value[1:]
                start += 1
        before = text[start - 1] if start else " "
        after = text[end] if end < len(text) else " "
        if value[0].isdigit() and (before.isalnum() or before in "_.,"):
            continue
        if after.isalnum() or after == "_":
            continue
        if after in ".," and end + 1 < len(text) and text[end + 1].isdigit():
            continue
        found.append(value)
    return found


def resolve(target, directory, root):
    target = "".join(target.split())
    if target.startswith("#") or SCHEME.match(target):
        return target
    path, hash_mark, fragment = target.partition("#")
    full = os.path.normpath(os.path.join(directory, path))
    return os.path.relpath(full, root) + hash_mark + fragment


def strip_markup(text, directory, root):
    targets = []

    def link(match):
        targets.append(resolve(match.group(2), directory, root))
        return " " + (match.group(1) or match.group(2)) + " "

    text = " ".join(text.split())
    text = RST_LINK.sub(link, text)
    text = MARKDOWN_LINK.sub(link, text)
    for match in RST_IMAGE.finditer(text):
        targets.append(resolve(match.group(1), directory, root))
    text = RST_LITERAL.sub(r"\1", text)
    text = RST_ROLE.sub("", text)
    text = CODE.sub(r"\1", text)
    return " ".join(text.split()), targets


def tokens_of(raw, directory, root):
    joined = " ".join(raw.split())
    plain, targets = strip_markup(joined, directory, root)
    tokens = {}
    for span in CODE.findall(RST_LITERAL.sub(r"`\1`", joined)):
        span = span.strip()
        if span:
            tokens.setdefault(("commit" if COMMIT.fullmatch(span) else "name", span), None)
    for value in numbers(plain):
        tokens.setdefault(("number", value), None)
    for value in HEX.findall(plain):
        tokens.setdefault(("hex", value), None)
    for target in targets:
        tokens.setdefault(("link", target), None)
    return list(tokens), plain


def name_pattern(value):
    return re.compile(r"(?<![\w/.$-])" + re.escape(value) + r"(?![\w/-])(?!\.\w)")


class Text:
    def __init__(self, raw, directory, root):
        self.plain, targets = strip_markup(raw, directory, root)
        self.numbers = set(numbers(self.plain))
        self.hexes = set(HEX.findall(self.plain))
        self.links = set(targets)

    def holds(self, token):
        kind, value = token
        if kind == "number":
            return value in self.numbers
        if kind == "hex":
            return value in self.hexes
        if kind == "link":
            return value in self.links
        return bool(name_pattern(value).search(self.plain))


class Destination:
    def __init__(self, parts, label):
        self.parts = parts
        self.label = label

    def missing(self, tokens):
        return [token for token in tokens if not any(part.holds(token) for part in self.parts)]

    # An item without figures is held by its wording: nine in ten of its longer words
    def lost_words(self, plain):
        wanted = {word for word in words_of(plain) if len(word) > 3}
        found = set().union(*(words_of(part.plain) for part in self.parts))
        lost = sorted(wanted - found)
        return lost if len(lost) > len(wanted) // 10 else []


# MARKDOWN
def markdown_sections(lines, level):
    headings = [heading for heading in markdown_headings("\n".join(lines)) if heading[1] <= level]
    sections = []
    for position, (index, depth, title) in enumerate(headings):
        end = headings[position + 1][0] if position + 1 < len(headings) else len(lines)
        if depth == level:
            sections.append((title, index + 1, end))
    return sections


def blocks(lines, start, end):
    found = []
    current = None
    for index in range(start, end):
        line = lines[index]
        if not line.strip():
            current = None
        elif line.lstrip().startswith("|"):
            current = None
            found.append(["row", index + 1, line.strip()])
        elif line.startswith("- "):
            current = ["bullet", index + 1, line[2:]]
            found.append(current)
        elif current is None:
            current = ["paragraph", index + 1, line]
            found.append(current)
        else:
            current[2] += "\n" + line
    return found


def split_row(line, number, where):
    if not (line.startswith("|") and line.endswith("|") and len(line) > 1):
        raise Unreadable(f"{where} line {number}: table row cannot be split: {line!r}")
    return [cell.strip() for cell in re.split(r"(?<!\\)\|", line[1:-1])]


def table_rows(found, where):
    rows = [block for block in found if block[0] == "row"]
    if len(rows) < 3:
        raise Unreadable(f"{where}: no table with a header, a separator and a row")
    header = split_row(rows[0][2], rows[0][1], where)
    if not SEPARATOR.match(rows[1][2]):
        raise Unreadable(f"{where} line {rows[1][1]}: second table line is not a separator")
    body = []
    for kind, number, line in rows[2:]:
        cells = split_row(line, number, where)
        if len(cells) != len(header):
            raise Unreadable(f"{where} line {number}: {len(cells)} cells against {len(header)} in the header")
        body.append((number, " | ".join(cells)))
    return body


def readme_facts(lines):
    facts = {"lines": len(lines), "image": None, "table": None}
    for index, line in enumerate(markdown_prose("\n".join(lines), inline=False).split("\n")):
        if facts["image"] is None and ("![" in line or "<img" in line.lower()):
            facts["image"] = index + 1
        if facts["table"] is None and line.lstrip().startswith("|"):
            facts["table"] = index + 1
    return facts


# RESTRUCTUREDTEXT
def find_section(sections, key, where, within=None, prefix=False):
    for section in sections:
        if within and not (within.body <= section.heading < within.end):
            continue
        name = section.key()
        follower = name[len(key):len(key) + 1]
        if name == key or (name.startswith(key) and (prefix or not (follower.isalnum() or follower == "."))):
            return section
    inside = f" inside {within.title!r}" if within else ""
    raise Unreadable(f"{where}: no section {key!r}{inside}")


def children(sections, parent):
    return [section for section in sections
            if parent.body <= section.heading < parent.end and section.level == parent.level + 1]


def list_table_rows(lines, start, end, where):
    rows = []
    index = start
    while index < end:
        match = re.match(r"(\s*)\.\. list-table::", lines[index])
        if not match:
            index += 1
            continue
        directive = index + 1
        indent = len(match.group(1))
        header_rows = 0
        table = []
        row_column = None
        index += 1
        while index < end:
            line = lines[index]
            stripped = line.strip()
            column = len(line) - len(line.lstrip())
            if stripped and column <= indent:
                break
            if not stripped:
                index += 1
                continue
            option = re.match(r":header-rows:\s*(\d+)\s*$", stripped)
            if not table and stripped.startswith(":"):
                if option:
                    header_rows = int(option.group(1))
            elif re.match(r"\*\s+-(\s|$)", stripped) and (row_column is None or column == row_column):
                row_column = column
                table.append([[stripped[1:].strip()[1:].strip()]])
            elif stripped.startswith("-") and re.match(r"-(\s|$)", stripped) and table and column == row_column + 2:
                table[-1].append([stripped[1:].strip()])
            elif table and column > row_column:
                table[-1][-1].append(stripped)
            else:
                raise Unreadable(f"{where} line {index + 1}: list-table line cannot be placed in a cell: {line!r}")
            index += 1
        widths = Counter(len(row) for row in table)
        if not table:
            raise Unreadable(f"{where} line {directive}: list-table has no rows")
        if len(widths) != 1:
            raise Unreadable(f"{where} line {directive}: list-table rows have {sorted(widths)} cells")
        for row in table[header_rows:]:
            rows.append(" | ".join(" ".join(cell) for cell in row))
    return rows


# OLD README
def old_items(lines, root):
    items = []
    skipped = 0
    where = "old README"

    def add(kind, place, number, raw, destination):
        tokens, plain = tokens_of(raw, root, root)
        items.append({"kind": kind, "place": place, "line": number, "words": plain,
                      "tokens": tokens, "destination": destination})

    headings = markdown_headings("\n".join(lines))
    if not headings or headings[0][1] != 1:
        raise Unreadable(f"{where}: no title line")
    sections = markdown_sections(lines, 2)
    if not sections:
        raise Unreadable(f"{where}: no '## ' sections")
    titles = {title: (start, end) for title, start, end in sections}

    intro = blocks(lines, headings[0][0] + 1, sections[0][1] - 1)
    for kind, number, raw in intro:
        if kind == "paragraph" and not raw.lstrip().startswith("!["):
            add("intro", "", number, raw, ("intro",))

    releases = [re.fullmatch(r"Release (\d+\.\d+)", title) for title, start, end in sections]
    releases = [match.group(1) for match in releases if match]
    if not releases:
        raise Unreadable(f"{where}: no 'Release X' section")
    for release in releases:
        start, end = titles[f"Release {release}"]
        found = 0
        for kind, number, raw in blocks(lines, start, end):
            if kind == "row":
                raise Unreadable(f"{where} line {number}: a table in section 'Release {release}'")
            tokens, plain = tokens_of(raw, root, root)
            if tokens:
                add("release", release, number, raw, ("release", release))
                found += 1
            else:
                skipped += 1
        if not found:
            raise Unreadable(f"{where}: section 'Release {release}' has no paragraph with figures")

        title = f"Targets and results, release {release}"
        if title not in titles:
            raise Unreadable(f"{where}: no section {title!r}")
        start, end = titles[title]
        found = blocks(lines, start, end)
        for kind, number, raw in found:
            if kind != "row":
                add("targets-note", release, number, raw, ("release", release))
        for number, row in table_rows(found, f"{where} section {title!r}"):
            add("targets-row", release, number, row, ("targets", release))
    for title, start, end in sections:
        match = re.fullmatch(r"Targets and results, release (\d+\.\d+)", title)
        if match and match.group(1) not in releases:
            raise Unreadable(f"{where}: {title!r} has no section 'Release {match.group(1)}'")

    if "Status" not in titles:
        raise Unreadable(f"{where}: no section 'Status'")
    start, end = titles["Status"]
    current = "freeze"
    counts = Counter()
    for kind, number, raw in blocks(lines, start, end):
        text = " ".join(raw.split())
        intro_of = [name for name, key, title in STATUS_LISTS
                    if kind == "paragraph" and text.endswith(":") and text.lower().startswith(key)]
        if intro_of:
            current = intro_of[0]
            continue
        if kind == "row":
            raise Unreadable(f"{where} line {number}: a table in section 'Status'")
        if current == "freeze" and kind != "paragraph":
            raise Unreadable(f"{where} line {number}: a bullet before the first list of 'Status'")
        add(current, current, number, raw, ("status", current))
        counts[current] += 1
    for name in ["freeze"] + [name for name, key, title in STATUS_LISTS]:
        if not counts[name]:
            raise Unreadable(f"{where}: 'Status' has no {name} item")

    def table_section(title, row_kind, rows_to, note_kind, notes_to):
        start, end = titles[title]
        found = blocks(lines, start, end)
        for number, row in table_rows(found, f"{where} section {title!r}"):
            add(row_kind, "", number, row, rows_to)
        for kind, number, raw in found:
            if kind != "row":
                add(note_kind, "", number, raw, notes_to)

    layout = [title for title in titles if title.lower().startswith("layout")]
    if not layout:
        raise Unreadable(f"{where}: no section 'Layout of the repository'")
    table_section(layout[0], "layout-row", ("readme",), "layout-note", ("readme",))

    if "Tools" not in titles:
        raise Unreadable(f"{where}: no section 'Tools'")
    start, end = titles["Tools"]
    found = [block for block in blocks(lines, start, end) if block[0] != "row"]
    if not found:
        raise Unreadable(f"{where}: section 'Tools' has no paragraph")
    for kind, number, raw in found:
        add("tools", "", number, raw, ("readme",))

    if "Commands" not in titles:
        raise Unreadable(f"{where}: no section 'Commands'")
    table_section("Commands", "command-row", ("commands",), "command-note", ("commands-or-readme",))

    return items, skipped, counts


# NEW DOCUMENTS
def destinations(items, readme_lines, readme_directory, notes_lines, notes_directory, root):
    where = "notes"
    sections = rst_sections("\n".join(notes_lines))
    if not sections:
        raise Unreadable(f"{where}: no reStructuredText section title")

    def text(start, end):
        return Text("\n".join(notes_lines[start:end]), notes_directory, root)

    readme = Text("\n".join(readme_lines), readme_directory, root)
    notes = text(0, len(notes_lines))
    places = {("intro",): Destination([readme, notes], "README or notes"),
              ("readme",): Destination([readme], "README")}
    tables = {}

    for release in sorted({item["place"] for item in items if item["kind"] == "release"}):
        section = find_section(sections, f"release {release}", where)
        targets = find_section(sections, "targets and results", where, within=section, prefix=True)
        places[("release", release)] = Destination([text(section.body, section.end)], f"notes 'Release {release}'")
        places[("targets", release)] = Destination([text(targets.body, targets.end)],
                                                   f"notes 'Release {release}' 'Targets and results'")
        rows = list_table_rows(notes_lines, targets.body, targets.end,
                               f"{where} 'Release {release}' 'Targets and results'")
        if not rows:
            raise Unreadable(f"{where}: 'Release {release}' 'Targets and results' holds no list-table row")
        tables[release] = [Text(row, notes_directory, root) for row in rows]

    status = find_section(sections, "status", where)
    inside = children(sections, status)
    first = min([section.heading for section in inside], default=status.end)
    places[("status", "freeze")] = Destination([text(status.body, first)], "notes 'Status'")
    for name, key, title in STATUS_LISTS:
        section = find_section(sections, key, where, within=status, prefix=True)
        places[("status", name)] = Destination([text(section.body, section.end)], f"notes 'Status' {title!r}")

    commands = find_section(sections, "commands", where)
    places[("commands",)] = Destination([text(commands.body, commands.end)], "notes 'Commands'")
    places[("commands-or-readme",)] = Destination([places[("commands",)].parts[0], readme],
                                                  "notes 'Commands' or README")
    return places, tables


def words_of(plain):
    return set(re.findall(r"[a-z0-9_.]+", plain.lower()))


# Pairs are first made by wording, so that a lost row is the one reported
# when several rows hold the same figures. Augmenting paths then decide
# whether every old row can have a row of its own.
def assign_rows(candidates, similarity):
    owner = {}
    pairs = sorted(((similarity(item, row), item, row) for item, rows in enumerate(candidates) for row in rows),
                   reverse=True)
    for score, item, row in pairs:
        if row not in owner and item not in owner.values():
            owner[row] = item

    def place(item, seen):
        for row in candidates[item]:
            if row in seen:
                continue
            seen.add(row)
            if row not in owner or place(owner[row], seen):
                owner[row] = item
                return True
        return False

    for item in range(len(candidates)):
        if item not in owner.values():
            place(item, set())
    return set(owner.values())


def first_words(plain, count=7, width=46):
    words = " ".join(plain.split()[:count])
    return words if len(words) <= width else words[:width - 3] + "..."


def show(token):
    kind, value = token
    return f"link:{value}" if kind == "link" else value


def main():
    parser = argparse.ArgumentParser(description="Check that every figure of the old README is kept in the new README and release notes.")
    parser.add_argument("--old", required=True, help="README.md as it was before the split")
    parser.add_argument("--readme", required=True, help="the new README.md")
    parser.add_argument("--notes", required=True, help="doc/releases.rst")
    parser.add_argument("--closed", action="append", default=[], metavar="WORDS",
                        help="an open item, by its first words, that moved to the closed list")
    arguments = parser.parse_args()

    try:
        old_lines = read_lines(arguments.old, "old README")
        readme_lines = read_lines(arguments.readme, "README")
        notes_lines = read_lines(arguments.notes, "notes")
        root = os.path.dirname(os.path.abspath(arguments.readme))
        items, skipped, counts = old_items(old_lines, root)
        if not items:
            raise Unreadable("old README: no item found")
        places, tables = destinations(items, readme_lines, root, notes_lines,
                                      os.path.dirname(os.path.abspath(arguments.notes)), root)
        readme_status = markdown_sections(readme_lines, 2)
        readme_status = [section for section in readme_status if section[0].strip().lower().startswith("status")]
        if not readme_status:
            raise Unreadable("README: no section 'Status'")
    except Unreadable as error:
        print(f"FAIL cannot read input: {error}")
        sys.exit(2)

    # ITEMS
    for words in arguments.closed:
        moved = [item for item in items if item["kind"] == "open" and item["words"].lower().startswith(words.lower())]
        if len(moved) != 1:
            print(f"FAIL cannot read input: --closed {words!r} matches {len(moved)} open items, not 1")
            sys.exit(2)
        moved[0]["destination"] = ("status", "closed")
        moved[0]["place"] = "open, now closed"
    for item in items:
        destination = places[item["destination"]]
        item["missing"] = destination.missing(item["tokens"])
        item["lost_words"] = [] if item["tokens"] else destination.lost_words(item["words"])

    # TARGETS ROWS
    for release, rows in tables.items():
        members = [item for item in items if item["kind"] == "targets-row" and item["place"] == release]
        candidates = [[index for index, row in enumerate(rows) if all(row.holds(token) for token in item["tokens"])]
                      for item in members]
        old_words = [words_of(item["words"]) for item in members]
        new_words = [words_of(row.plain) for row in rows]

        def similarity(item, row):
            return len(old_words[item] & new_words[row]) / max(1, len(old_words[item] | new_words[row]))

        placed = assign_rows(candidates, similarity)
        for position, item in enumerate(members):
            if position in placed or item["missing"]:
                continue
            if candidates[position]:
                reason = "its rows are taken by other items"
            else:
                closest = max(rows, key=lambda row: sum(row.holds(token) for token in item["tokens"]))
                reason = "the closest row lacks " + ", ".join(
                    show(token) for token in item["tokens"] if not closest.holds(token))
            item["row_missing"] = f"no list-table row of its own ({reason})"

    failed = 0
    summary = {}
    for item in items:
        problems = []
        if item["missing"]:
            problems.append(", ".join(show(token) for token in item["missing"])
                            + f" (not in {places[item['destination']].label})")
        if item.get("row_missing"):
            problems.append(item["row_missing"])
        if item["lost_words"]:
            problems.append("words " + ", ".join(item["lost_words"]) + f" (not in {places[item['destination']].label})")
        verdict = "MISS" if problems else "ok" if item["tokens"] else "ok~"
        failed += bool(problems)
        line = (f"{verdict:<4} {item['kind']:<12} {item['place']:<11} line {item['line']:<4} "
                f"{first_words(item['words']):<46} {len(item['tokens']):3} tokens")
        if problems:
            line += "  missing: " + "; ".join(problems)
        print(line)
        entry = summary.setdefault(item["kind"], [0, 0, 0, 0, 0])
        entry[0] += 1
        entry[1] += not item["tokens"]
        entry[2] += len(item["tokens"])
        entry[3] += bool(problems)
        entry[4] += len(item["missing"])

    # SUMMARY
    print()
    print(f"{'kind':<13}{'items':>6}{'no figure':>10}{'tokens':>8}{'failed':>8}{'missing':>9}")
    for kind, (count, bare, tokens, bad, missing) in summary.items():
        print(f"{kind:<13}{count:>6}{bare:>10}{tokens:>8}{bad:>8}{missing:>9}")
    print("items marked ok~ hold no figure and were matched by their wording")
    print(f"release paragraphs without figures, not listed: {skipped}")
    for release, rows in tables.items():
        old_rows = sum(1 for item in items if item["kind"] == "targets-row" and item["place"] == release)
        print(f"targets {release}: {old_rows} rows in the old README, {len(rows)} in the notes")

    # README SHAPE
    facts = readme_facts(readme_lines)
    title, start, end = readme_status[0]
    bullets = sum(1 for line in readme_lines[start:end] if BULLET.match(line))
    needed = sum(counts[name] for name in COUNTED_LISTS) - len(arguments.closed)
    shape = [
        (facts["lines"] <= README_LINES, f"README: {facts['lines']} lines, at most {README_LINES}"),
        (facts["image"] is not None and facts["image"] <= IMAGE_LINE,
         f"README: first image at line {facts['image'] or 'none'}, at most {IMAGE_LINE}"),
        (facts["table"] is not None and facts["table"] <= TABLE_LINE,
         f"README: first table at line {facts['table'] or 'none'}, at most {TABLE_LINE}"),
        (bullets >= needed,
         f"README: {bullets} bullet lines in {title!r}, at least {needed} "
         f"({counts['not-checked']} not checked, {counts['open']} open, {counts['known-limit']} known limits, "
         f"{len(arguments.closed)} open now closed)"),
    ]
    print()
    for good, text in shape:
        print(f"{'ok' if good else 'FAIL':<4} {text}")
    shape_failed = sum(not good for good, text in shape)

    print()
    if failed or shape_failed:
        print(f"FAIL readme split: {failed} of {len(items)} items lost a figure or a row, {shape_failed} README checks failed")
        sys.exit(1)
    print(f"PASS readme split: {len(items)} items, {sum(len(item['tokens']) for item in items)} tokens found")


if __name__ == "__main__":
    main()
