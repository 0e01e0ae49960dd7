def table(title, header, rows, note=None):
    print(title)
    print("-" * len(title))
    print()
    if note:
        print(note)
        print()
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip())
    print(rule)
    for row in text[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()
