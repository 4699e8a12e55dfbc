import pya


# KLayout ends with status 0 and prints nothing on sys.exit, so a refusal raises instead.
def fail(message):
    raise RuntimeError(message)


# tech, lefs, def_file, gds_files, top, black_boxes and out come from klayout's -rd options.
def main():
    # The platform's layer map, with every LEF named by an absolute path: the technology file's
    # own LEF path counts from the DEF's folder, and a missing LEF loses the vias silently.
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs.split()

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"{def_file} has no cell {top}")

    # The LEF abstracts give way to the cells' layouts. Vias that the DEF defines stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in gds_files.split():
        layout.read(name)

    streamed = pya.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(top).copy_tree(top_cell)

    allowed = set(black_boxes.split())
    empty = [cell.name for cell in streamed.each_cell() if cell.is_empty() and cell.name not in allowed]
    if empty:
        fail(f"cells without layout: {' '.join(sorted(empty)[:10])}")
    orphans = [cell.name for cell in streamed.each_cell() if cell.name != top and cell.parent_cells() == 0]
    if orphans:
        fail(f"cells outside {top}: {' '.join(sorted(orphans)[:10])}")

    streamed.write(out)
    print(f"wrote {out}, black boxes: {' '.join(sorted(allowed)) or 'none'}")


main()
