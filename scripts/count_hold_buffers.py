"""Count the hold buffers of a layout, and those whose output net reaches a macro pin."""
import argparse

from layout import Design, is_block, kit_lefs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    arguments = parser.parse_args()

    design = Design(arguments.def_path, kit_lefs(arguments.platform))
    holds = [name for name in design.layout.components if name.startswith("hold")]
    at_macros = 0
    for net in design.layout.nets.values():
        reaches_macro = any(instance != "PIN" and is_block(design.master(instance))
                            for instance, _ in net.connections)
        driven_by_hold = any(instance.startswith("hold") and pin == "Y" for instance, pin in net.connections)
        if reaches_macro and driven_by_hold:
            at_macros += 1
    print(f"FIGURE hold_buffers {len(holds)}")
    print(f"FIGURE hold_buffers_at_macro_inputs {at_macros}")


if __name__ == "__main__":
    main()
