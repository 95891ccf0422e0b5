/* Power simulation state corruption */

#include <stdlib.h>
#include <vpi_user.h>

#ifndef vpiGenScope
#define vpiGenScope 134
#endif

/* Set one variable or memory word to unknown */
static long make_unknown(vpiHandle object)
{
  int width = vpi_get(vpiSize, object);
  int words = (width + 31) / 32;
  s_vpi_vecval *vector;
  s_vpi_value value;

  if (width <= 0)
    return 0;
  vector = calloc(words, sizeof(s_vpi_vecval));
  for (int i = 0; i < words; i++) {
    vector[i].aval = 0xffffffffu;
    vector[i].bval = 0xffffffffu;
  }
  value.format = vpiVectorVal;
  value.value.vector = vector;
  vpi_put_value(object, &value, NULL, vpiNoDelay);
  free(vector);
  return width;
}

static long make_all_unknown(vpiHandle scope, int type)
{
  long bits = 0;
  vpiHandle iterator = vpi_iterate(type, scope);
  vpiHandle object;

  if (!iterator)
    return 0;
  while ((object = vpi_scan(iterator))) {
    if (type == vpiMemory) {
      vpiHandle words = vpi_iterate(vpiMemoryWord, object);
      vpiHandle word;
      if (!words)
        continue;
      while ((word = vpi_scan(words)))
        bits += make_unknown(word);
    } else {
      bits += make_unknown(object);
    }
  }
  return bits;
}

/* Walk the instance and every scope below it */
/* Icarus lists child instances among the internal scopes as well, so only the generate and named blocks are taken from there. */
static long corrupt(vpiHandle scope)
{
  long bits = make_all_unknown(scope, vpiReg) + make_all_unknown(scope, vpiMemory);
  vpiHandle iterator = vpi_iterate(vpiModule, scope);
  vpiHandle child;

  if (iterator)
    while ((child = vpi_scan(iterator)))
      bits += corrupt(child);
  iterator = vpi_iterate(vpiInternalScope, scope);
  if (iterator)
    while ((child = vpi_scan(iterator))) {
      int type = vpi_get(vpiType, child);
      if (type == vpiNamedBegin || type == vpiNamedFork || type == vpiGenScope)
        bits += corrupt(child);
    }
  return bits;
}

/* $power_sim_corrupt(scope) sets every variable and memory word below the scope to unknown and returns the bits written */
static PLI_INT32 corrupt_call(PLI_BYTE8 *unused)
{
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  vpiHandle argument = arguments ? vpi_scan(arguments) : NULL;
  vpiHandle scope = NULL;
  s_vpi_value value;
  long bits = -1;

  (void)unused;
  if (argument) {
    value.format = vpiStringVal;
    vpi_get_value(argument, &value);
    scope = vpi_handle_by_name(value.value.str, NULL);
    if (vpi_scan(arguments))
      vpi_free_object(arguments);
  }
  if (scope)
    bits = corrupt(scope);
  value.format = vpiIntVal;
  value.value.integer = (PLI_INT32)bits;
  vpi_put_value(call, &value, NULL, vpiNoDelay);
  return 0;
}

static PLI_INT32 corrupt_size(PLI_BYTE8 *unused)
{
  (void)unused;
  return 32;
}

static void register_tasks(void)
{
  s_vpi_systf_data task = {0};
  task.type = vpiSysFunc;
  task.sysfunctype = vpiIntFunc;
  task.tfname = "$power_sim_corrupt";
  task.calltf = corrupt_call;
  task.sizetf = corrupt_size;
  vpi_register_systf(&task);
}

void (*vlog_startup_routines[])(void) = {register_tasks, NULL};
