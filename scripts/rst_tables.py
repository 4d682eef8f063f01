import sys
import textwrap


def list_table(title, rows):
    # The first row is the header
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in rows:
        for position, cell in enumerate(row):
            if str(cell) == "":
                raise ValueError(f"empty cell in row {row} of table {title}")
            first = "   * - " if position == 0 else "     - "
            lines += textwrap.wrap(str(cell), 79, initial_indent=first, subsequent_indent="       ",
                                   break_long_words=False, break_on_hyphens=False)
    return lines


def replace_tables(doc, tables, program):
    # Each table runs from its directive to the last indented line before the
    # next unindented one. Every title must stand exactly once before the
    # document is written.
    text = open(doc).read().split("\n")
    for title, lines in tables:
        starts = [i for i, line in enumerate(text)
                  if line == f".. list-table:: {title}" or line.startswith(f".. list-table:: {title},")]
        if len(starts) != 1:
            sys.exit(f"{program}: {doc} has {len(starts)} tables titled {title}, where it must have one")
        start = starts[0]
        end = start + 1
        while end < len(text) and (text[end] == "" or text[end].startswith(" ")):
            end += 1
        while text[end - 1] == "":
            end -= 1
        text[start:end] = lines
    open(doc, "w").write("\n".join(text))
