#!/usr/bin/env python3
import argparse
import os
import re
import sys
from urllib.parse import unquote

# LINK PATTERNS
MARKDOWN_TARGET = re.compile(r"\]\(\s*(<[^>\n]*>|[^)\s]+)(?:\s+(?:\"[^\"]*\"|'[^']*'))?\s*\)")
RST_TARGET = re.compile(r"`(?:[^`\\]|\\.)*?<([^<>`]+)>`__?")
RST_IMAGE = re.compile(r"^[ \t]*\.\.[ \t]+(?:\|[^|\n]+\|[ \t]+)?(?:image|figure)::[ \t]*(.*)$", re.M)
EXTERNAL = re.compile(r"(https?|mailto):", re.I)
SCHEME = re.compile(r"[A-Za-z][A-Za-z0-9+.-]*:")

# MARKUP PATTERNS
FENCE = re.compile(r"[ ]{0,3}(```+|~~~+)")
MARKDOWN_CODE = re.compile(r"(`+)(?:(?!\1).)+?\1", re.S)
MARKDOWN_HEADING = re.compile(r"[ ]{0,3}(#{1,6})[ \t]+(.*?)(?:[ \t]+#+)?[ \t]*$")
SETEXT = re.compile(r"[ ]{0,3}(=+|-+)[ \t]*$")
RST_LITERAL = re.compile(r"``(?:[^`]|`(?!`))+?``", re.S)
RST_CODE_DIRECTIVE = re.compile(r"([ \t]*)\.\.[ \t]+(?:code-block|code|sourcecode)::")
ADORNMENT = re.compile(r"([=\-`:'\"~^_*+#<>.!$%&(),/;?@\[\\\]{|}])\1{2,}\s*$")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path} cannot be read ({error})")


def blank(match):
    return re.sub(r"[^\n]", " ", match.group())


def blank_lines(lines, start, end):
    for index in range(start, end):
        lines[index] = " " * len(lines[index])


# CODE REMOVAL
# Code is blanked to spaces rather than cut out, so that offsets still give
# the right line numbers.
def markdown_prose(text, inline=True):
    lines = text.split("\n")
    fence = None
    for index, line in enumerate(lines):
        match = FENCE.match(line)
        if fence is None and match:
            fence = match.group(1)[0] * len(match.group(1))
            lines[index] = " " * len(line)
        elif fence is not None:
            if match and match.group(1).startswith(fence):
                fence = None
            lines[index] = " " * len(line)
    text = "\n".join(lines)
    return MARKDOWN_CODE.sub(blank, text) if inline else text


def indentation(line):
    return len(line) - len(line.lstrip())


def rst_prose(text, inline=True):
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        directive = RST_CODE_DIRECTIVE.match(line)
        if directive or (line.rstrip().endswith("::") and not line.lstrip().startswith("..")):
            if directive:
                lines[index] = " " * len(line)
            base = indentation(line)
            end = index + 1
            while end < len(lines) and (not lines[end].strip() or indentation(lines[end]) > base):
                end += 1
            blank_lines(lines, index + 1, end)
            index = end
            continue
        index += 1
    text = "\n".join(lines)
    return RST_LITERAL.sub(blank, text) if inline else text


# SECTION TITLES
def slug(title):
    kept = "".join(character for character in title.lower()
                   if character.isalnum() or character in " -_")
    return kept.replace(" ", "-")


# reStructuredText is rendered by docutils, whose section ids differ from
# GitHub's Markdown slugs ("Release 4.0" is release-4-0, not release-40).
def docutils_id(title):
    return re.sub(r"^[^a-z]+", "", re.sub(r"[^a-z0-9]+", "-", title.lower()).strip("-"))


def slugs_of(titles):
    found = set()
    seen = {}
    for title in titles:
        base = slug(title)
        count = seen.get(base, 0)
        seen[base] = count + 1
        found.add(base if count == 0 else f"{base}-{count}")
    return found


class Section:
    def __init__(self, title, level, heading, body):
        self.title = title
        self.level = level
        self.heading = heading
        self.body = body
        self.end = None

    def key(self):
        return self.title.strip().rstrip(":").lower()


def markdown_headings(text):
    lines = markdown_prose(text, inline=False).split("\n")
    headings = []
    for index, line in enumerate(lines):
        match = MARKDOWN_HEADING.match(line)
        if match:
            headings.append((index, len(match.group(1)), match.group(2)))
            continue
        previous = lines[index - 1] if index else ""
        setext = SETEXT.match(line)
        if (index and setext and previous.strip()
                and not re.match(r"\s*([-*+>|#]|\d+[.)])", previous)):
            headings.append((index - 1, 1 if setext.group(1)[0] == "=" else 2, previous.strip()))
    return headings


def markdown_titles(text):
    return [re.sub(r"!?\[([^\]]*)\]\([^)]*\)", r"\1", title) for index, level, title in markdown_headings(text)]


# A title is underlined, or over- and underlined, with one punctuation
# character; levels follow the order in which the styles first appear.
def rst_sections(text):
    lines = rst_prose(text, inline=False).split("\n")
    styles = []
    sections = []
    index = 0
    while index + 1 < len(lines):
        line, below = lines[index], lines[index + 1]
        above = lines[index - 1] if index else ""
        match = ADORNMENT.match(below)
        if match and line.strip() and not ADORNMENT.match(line):
            overline = bool(ADORNMENT.match(above)) and above.strip()[0] == match.group(1)
            if overline or (not line[0].isspace() and not above.strip()):
                style = ("over" if overline else "under", match.group(1))
                if style not in styles:
                    styles.append(style)
                heading = index - 1 if overline else index
                sections.append(Section(line.strip(), styles.index(style), heading, index + 2))
                index += 2
                continue
        index += 1
    for position, section in enumerate(sections):
        section.end = len(lines)
        for later in sections[position + 1:]:
            if later.level <= section.level:
                section.end = later.heading
                break
    return sections


def rst_titles(text):
    titles = []
    for section in rst_sections(text):
        title = re.sub(r"`([^`<]*?)\s*<[^>]*>`__?", r"\1", section.title)
        titles.append(title.replace("`", "").replace("*", ""))
    return titles


# LINKS
def links_of(path, text):
    found = []
    if path.endswith(".md"):
        prose = markdown_prose(text)
        for match in MARKDOWN_TARGET.finditer(prose):
            target = match.group(1)
            if target.startswith("<"):
                target = target[1:-1]
            found.append((prose.count("\n", 0, match.start(1)) + 1, target))
    else:
        prose = rst_prose(text)
        for match in RST_TARGET.finditer(prose):
            found.append((prose.count("\n", 0, match.start(1)) + 1, "".join(match.group(1).split())))
        for match in RST_IMAGE.finditer(prose):
            found.append((prose.count("\n", 0, match.start()) + 1, match.group(1).strip()))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="Check that every relative link and image in the given Markdown and reStructuredText files resolves.")
    parser.add_argument("files", nargs="+", help="README.md, doc/*.rst and runs/*.rst files")
    arguments = parser.parse_args()

    titles = {}

    def anchors(path):
        if path not in titles:
            text = read_text(path)
            titles[path] = markdown_titles(text) if path.endswith(".md") else rst_titles(text)
        return titles[path]

    checked = external = references = 0
    broken = []
    unreadable = []
    for path in arguments.files:
        if not path.endswith((".md", ".rst")):
            unreadable.append(f"{path} is neither Markdown (.md) nor reStructuredText (.rst)")
            continue
        try:
            text = read_text(path)
        except Unreadable as error:
            unreadable.append(str(error))
            continue
        directory = os.path.dirname(path)
        for line, target in links_of(path, text):
            if EXTERNAL.match(target):
                external += 1
                continue
            if not path.endswith(".md") and target.endswith("_") and "/" not in target and "." not in target:
                references += 1
                continue
            checked += 1
            where = f"{path}:{line}: {target or '(empty)'}"
            if not target:
                broken.append(f"{where}: empty target")
                continue
            if SCHEME.match(target):
                broken.append(f"{where}: scheme other than http, https or mailto")
                continue
            file_part, hash_mark, fragment = target.partition("#")
            file_part = unquote(file_part)
            if file_part.startswith("/"):
                broken.append(f"{where}: absolute path")
                continue
            destination = os.path.normpath(os.path.join(directory, file_part)) if file_part else path
            if not os.path.exists(destination):
                broken.append(f"{where}: {destination} does not exist")
                continue
            if not hash_mark or not destination.endswith((".md", ".rst")):
                continue
            try:
                known = anchors(destination)
            except Unreadable as error:
                unreadable.append(f"{where}: {error}")
                continue
            fragment = unquote(fragment)
            if destination.endswith(".md"):
                ids, other = slugs_of(known), docutils_id
            else:
                ids, other = {docutils_id(title) for title in known}, slug
            if fragment not in ids:
                hint = [title for title in known if other(title) == fragment]
                hint = f" (the anchor of '{hint[0]}' is written differently)" if hint else ""
                broken.append(f"{where}: no section of {destination} has the anchor #{fragment}{hint}")

    # VERDICT
    for message in broken:
        print(f"BROKEN {message}")
    for message in unreadable:
        print(f"UNREADABLE {message}")
    named = f", {references} named references not followed" if references else ""
    print(f"{checked} links checked in {len(arguments.files)} files, "
          f"{external} http, https or mailto links skipped{named}, {len(broken)} broken")
    if unreadable:
        print("FAIL doc links: a file could not be read")
        sys.exit(2)
    if broken:
        print("FAIL doc links")
        sys.exit(1)
    print("PASS doc links")


if __name__ == "__main__":
    main()
