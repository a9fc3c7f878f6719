# ============================================================================
# eco_swap_guard.tcl : the swap guard and fill rule of eco_swap.tcl
# ============================================================================
# Run by tests/test_eco_swap.py from the repository root. Reads the kit's
# technology and cell LEFs where the platform keeps them and
# tests/cases/eco_swap_small.def, then prints one line a case:
#   case NAME: ok TEXT       the call returned TEXT
#   case NAME: error TEXT    the call raised TEXT
source flow/common/library.tcl
source flow/common/corners.tcl
read_physical_views
read_def tests/cases/eco_swap_small.def
source flow/common/eco_swap.tcl

source tests/cases/case_proc.tcl

set block [ord::get_db_block]
set guard [$block findInst u_guard]

# The kit's flavours, stem by stem
case library {
  join [eco_swap::library_check] " | "
}

# Same stem, another flavour: taken, the cell keeps its place
case flavour {
  set box [$guard getBBox]
  set before [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  eco_swap::swap $guard BUFx2_ASAP7_75t_SL
  set box [$guard getBBox]
  list [[$guard getMaster] getName] $before [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Another drive strength, a wider cell: refused, the cell is left as it was
case size {
  eco_swap::swap $guard BUFx4_ASAP7_75t_SL
}
case size_left {
  [$guard getMaster] getName
}

# Two cells of one width with other pins, and two with the same pin names
# and other pin shapes, found by query among the L masters
proc first_pair {rule} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[eco_swap::flavour [$master getName]] eq "L" && [$master getType] eq "CORE"} {
        lappend masters $master
      }
    }
  }
  foreach a $masters {
    foreach b $masters {
      if {$a eq $b || [$a getWidth] != [$b getWidth]} {
        continue
      }
      set pins_a [lsort [lmap term [$a getMTerms] {$term getName}]]
      set pins_b [lsort [lmap term [$b getMTerms] {$term getName}]]
      if {($rule eq "pins" && $pins_a ne $pins_b) || ($rule eq "shapes" && $pins_a eq $pins_b)} {
        return [list $a $b]
      }
    }
  }
  error "no pair of L masters for the rule $rule"
}
case pins {
  lassign [first_pair pins] a b
  eco_swap::require_same_footprint $a $b
}
case shapes {
  lassign [first_pair shapes] a b
  eco_swap::require_same_footprint $a $b
}

# Fill runs take the flavour their two neighbours share
case fill_check {
  join [eco_swap::fill_check $fill_cells] " | "
}
case fill {
  join [eco_swap::fill_flavours 1] " | "
}
case fill_masters {
  lmap name {f1 f2 f3 f4 d1} {[[$block findInst $name] getMaster] getName}
}
